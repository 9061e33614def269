.. ----------------------------------------------------------------------------
.. r6_second_pass.rst    Second full pass, from synthesis to sign-off
.. ----------------------------------------------------------------------------

###############################
R6: Second Full Pass
###############################

R6 rebuilt the slice from a clean clone with ``make signoff`` at eight
threads: synthesis, floorplan with the new M8 and M9 mesh, placement and
scan stitch at commit 46c8908, and the clock tree onward at commit 5a19721
(the stages before the tree have the same inputs at both). A first start of
the tree at 46c8908 was stopped, because the gate balance found only the
early macro tree within reach (see below). Detailed routing took 72
minutes and 31 GB at its peak. The ECO stage then stopped (R7), so the
sign-off command, the hand-off views and the own scripts ran on the base
variant's final database.

Flow
====

The clock-tree hook printed the following lines for the gated branches and
the port registers (SS, estimated wires).

.. code-block:: text

   Clock tree: clk                                   9633 registers, mean  393.0 ps at slow
   Clock tree: u_cipher.u_gate_scheduler.u_icg         40 registers, mean  400.6 ps at slow
   Clock tree: u_cipher.g_engine[0].u_gate.u_icg      385 registers, mean  377.4 ps at slow
   Clock tree: u_cipher.g_engine[1].u_gate.u_icg      385 registers, mean  397.3 ps at slow
   Clock tree: u_cipher.u_gate_expander.u_icg         425 registers, mean  403.6 ps at slow
   Clock tree: u_cipher.u_gate_tweak.u_icg            384 registers, mean  434.0 ps at slow
   Clock tree: 1169 port registers, 6 moved, mean 386.5 ps, worst 22.6 ps from it at slow

In the stopped start the tap search ended at the repeaters that
repair_clock_nets had added in the macro rounds, every gate went to one
131 ps tap, the gated means fell to 157 to 286 ps, the port registers
spread to 133 ps and the tree repair took 7,246 hold buffers. Counting the
macro rounds' repeaters as taps fixed it. The following table compares the
passes.

==============================  ===========  ===========  =============
Figure                          R1/R2        R6 stopped   R6
==============================  ===========  ===========  =============
Hold buffers after the tree     5,298        7,246        4,028
Hold buffers at global route    451          \-           510
GRT overflow                    0            \-           0
Setup at global route (flow)    -13.5 ps     \-           -35.2 ps, 1
                                                          endpoint
Detailed route violations       0            \-           0
Hold buffers, % of cell area    3.82 (GRT)   \-           3.05 (final)
Other class, % of cell area     2.96         \-           1.90
Routed utilization              54.3%        \-           54.1%
==============================  ===========  ===========  =============

The one setup miss at global route is the falling-edge ``u_tap.tdo`` flop
at the head of the tck chain, whose scan input counts from a scan_in port
budgeted on clk in the flow SDC. Sign-off times that path in each mode and
meets it.

Sign-off
========

``signoff run signoff/oeiras_xsf.toml -D variant=base`` on the final
database gave the following lines.

.. code-block:: text

   PASS  size, placement, structure, grid, design, bench, crossings,
         coverage, equiv, lvs, parasitics, corners, macros, power, gatesim
   OPEN  electrical   26 of 31 items passed
         fail slew/func/SS: 5 pins over; worst place9792/A 0.3437 ns (at most 0.32)
   OPEN  slack        93 of 108 items passed
         fail hold/func/SS: -0.011552 ns, scan_in[3] to
              u_meta_stage.u_ram.macro_wdata[61]$_DFFE_PP_/SI; 1 of 24017 endpoints miss
         fail hold/func/FF: -0.004767 ns, same path; 94 of 24017 endpoints miss, by 0.1489 ns in all

Setup is met in every mode at every corner. The hold misses are one
scan_in port path at SS and TT and a spread of port and chain-head paths of
a few picoseconds at FF, in every mode, 75 of the 94 from the stream
input ports and none through a lockup latch. The TAP run-bit crossing of R3 is
met, since the flow now times clk and tck together. scan_mode is buffered,
and five pins remain over the 320 ps slew limit at SS (worst 344 ps).

Own scripts
===========

The project's own checks on the same database:

.. code-block:: text

   FOURSTATE PASS: control outputs known, inputs ready 4 cycles after reset
   SCAN SHIFT PASS: 24 chains, 11279 flops, 1004 shift cycles
   pass  final utilization 54.1% within 50% to 56% (cells 11009 um2, SRAMs 10438 um2)
   pass  SLVT share 4.6% of 78851 cells, at most 25%
   check_placed: all passed, 11279 scan flops
   hold_classes: every class within its share (total 3.05%)
   CLOCK REPORT PASS at the slow, typical and fast corners

check_placed first reported ``u_tap.tdo`` as a flop without a scan path,
because the setup repair had swapped the like pins of its AO22 scan mux;
the check now follows repair buffers and either pin of a pair, and passes.
The clock report gives 124 ps of skew over the clk registers at SS and 85
ps at FF, macro leads of 70.8 to 142.8 ps at FF and no clock pin over 60
ps of slew at TT (worst 43.6 ps). The hand-off views (GDS, LEF, netlist,
SPEF and Liberty at three corners, five SDC files and the chain file) were
written from the same database.

R8: make signoff to the end
===========================

R8 ran ``make signoff`` at commit 9041235 in R6's clone, after
runs/signoff.csv was recorded from R6 (``signoff run --record``). The flow
stages were up to date, since their inputs are those of R6, so the run
merged the GDS again, wrote the hand-off views and ran the sign-off command
and every own script. It took 37 minutes and ended with exit status 0:

.. code-block:: text

   SIGNOFF OPEN oeiras_xsf (not signed off): 25 passed; open: mutants, slack, electrical
   PASS  record       18 of 18 items passed
   SCAN SHIFT PASS: 24 chains, 11279 flops, 1004 shift cycles
   check_placed: all passed, 11279 scan flops
   hold_classes: every class within its share
   CLOCK REPORT PASS at the slow, typical and fast corners

Every figure equals R6's (setup +13.9 ps, hold -11.6 ps at SS, IR drop
1.33%, power 99.2 mW).
