.. ----------------------------------------------------------------------------
.. d1_first_placement.rst    Derivative's first synthesis, outline and placement
.. ----------------------------------------------------------------------------

###########################
D1: Derivative at E = 3
###########################

D1 is the first build of the three-engine derivative ``oeiras_xsf_e3``:
revision 1's RTL with ``ENGINES`` = 3 (e3/engines.patch on the copies
under build/e3), the locked testbench of revision 1, the first synthesis,
the outline derived from it, and the flow through global routing with the
derivative's floorplan script. Commit 99622bc holds the sources, flow
targets and sign-off configuration of this run.

1  Bench
========

``make e3-bench`` passed all twelve runs of e3/design.json on the
derivative's RTL (4 min 27 s with the build), and the sign-off command's
bench group passed 16 of 16 items. The workload run prints:

.. code-block:: text

   FIGURE engines 3
   FIGURE sector_cycles 1262

The model's bound from the schedule (``python3 model/xsf_model.py
--schedule 3``) is 1,264 cycles for a 4,096 + 64 encrypted sector, and the
specification's limit at three engines is 1,340. The bench is two cycles
under the bound, because the loader left fewer than the four idle cycles
that the bound allows after the tweak batch. The goal
``sector_cycles_at_three_engines`` reads 1,262 x 3 / 3 = 1,262.

The function groups (``signoff run signoff/oeiras_xsf_e3.toml --only
lock,design,bench,coverage,mutants``) passed. The four surviving mutants
are the slice's four (numbers 14, 18, 20 and 23: the format-size reset
constant, the MBIST settle compare, the ingress writer's sector bit and
the metadata stage's buffer-valid term). ``make e3-formal`` runs the
proofs of tests/formal against the derivative's copies, with revision 1's
ingress, and all ten runs came out as expected: the four mutant proofs and
the rule proof pass, and their five controls fail.

2  Synthesis and outline
========================

The flat first synthesis (``make e3-synth``, 7 min on four threads) gave
89,304 standard cells and 10,996 um2, against 75,380 cells and 9,411 um2
for revision 1 at E = 2 (release 1.2's metal synthesis in run R16). The
synthesis that keeps every module (``make e3-units``, ``make
metal-units``, scripts/unit_area.py) puts the difference in the third
engine (+1,152 um2) and the cipher's output buffer and loader (+375 um2).
The table by unit is in the specification, section 10.2.

The first outline scaled R13's routed cells and taps (10,932 um2) by
10,996 / 9,411, which gave 12,772 um2 and, with the SRAMs' 10,438 um2, a
core of 41,447 um2 at 56%: a die of 228.096 x 190.080 um (43,356 um2,
aspect 1.200) and a core of 223.776 x 185.760 um. The derivative was
placed on it twice (D1a with 1.0 um of strap clearance, D1b with 0.9 um)
and taken through the tree step and global routing once (D1b).

The review of the derivative (design review row T1) then showed that the
ratio had the wrong base. R13's layout was synthesized from release 1.1's
netlist, 9,484 um2, not from revision 1's. D1b placed 11,755 um2 of cells
and spares, 53.7% of its core, and the slice grew 5.5% from placement to
its final database (10,230 to 10,793 um2 in R16), which projects D1b to
55.3% after routing, under the floor of 55.5% that flow/check_placed.tcl
holds at the final stage. The outline was derived again from D1b's
placement (specification, section 10.3): a die of 226.800 x 189.000 um
(42,865 um2, aspect 1.200) and a core of 222.480 x 183.600 um, which the
estimate fills to 56.3%. D1c is the flow on it.

3  Floorplan
============

The slice's floorplan script at the new width put K1's pin edge under an
M5 strap pair (0.00 um) and bank 1 lo's within 0.18 um of one, where the
slice keeps 0.35 um since run R9b. No M5 offset alone clears all ten pin
edges at this width (0.28 um at best, from a scan of offsets), so
flow/e3/floorplan.tcl moves each group of macros by whole sites to clear
its pin edges. A first try with 1.0 um of clearance moved the egress
macro 0.054 um off the east edge, and ``make e3-check-placed`` failed on
it:

.. code-block:: text

   FAIL  u_egress.u_meta_ram.u_macro flush with the east core edge

With 0.9 um the egress macro stays flush. The measured clearance of each
pin edge to the nearest M5 strap on the floorplan is given in the
following table.

==============  ===============  =========  ===============  =========
Macro           Slice's script   Clearance  D1 pin edge x    Clearance
                pin edge x (um)  (um)       (um)             (um)
==============  ===============  =========  ===============  =========
u_bank0_lo      59.596           0.670      59.920           0.994
u_bank0_hi      73.596           1.218      73.920           0.894
u_bank1_lo      107.036          0.178      108.494          0.968
u_bank1_hi      121.036          2.378      122.494          0.920
u_bank2_lo      154.476          1.338      157.122          0.996
u_bank2_hi      168.476          1.550      171.122          0.892
u_meta_stage    35.410           1.604      35.410           1.604
u_k1            102.048          0.000      100.968          0.846
u_k2            126.048          2.322      124.968          1.242
u_egress        192.686          0.928      192.686          0.928
==============  ===============  =========  ===============  =========

The measured clearances lie up to 0.05 um under the script's 0.9 um,
because the script reckons with the nominal strap offset and pdngen
places the pairs a little off it. Every edge keeps more than twice the
slice's 0.35 um.

4  Placement
============

``make e3-place`` (global placement 7 min on eight or ten threads)
stitches 12,180 scan flops into 24 chains of 507 and 508 and places 77
spare groups (116.8 um2, 1.00% of the standard-cell area). The three
placements are compared in the following table, with the slice's P4.
Timing is at SS with ideal clocks (``make e3-report-placed``, func and bist
alike).

=========================  ==========  ==========  ==========  ==========
Figure                     D1a         D1b         D1c         P4 (E = 2)
=========================  ==========  ==========  ==========  ==========
Die (um)                   228.096 x   228.096 x   226.800 x   222.912 x
                           190.080     190.080     189.000     185.760
Strap clearance aimed      1.0 um      0.9 um      0.9 um      \-
Placed utilization         53.7%       53.7%       54.7%       52.2%
Setup WNS (ps)             +86.5       +59.1       +78.2       +70.8
Stage-A worst (ps)         +225.4      +222.1      +182.8      +226.7
Hold WNS at FF (ps)        -12.7       -12.7       -13.1       -12.9
SLVT share of cells        4.1%        4.1%        4.1%        4.6%
Farthest flop from spares  15.9 um     15.0 um     15.1 um     \-
make e3-check-placed       1 failed    passed      passed      passed
=========================  ==========  ==========  ==========  ==========

D1a failed only on the egress macro, which the script had moved off the
east edge (section 3). D1c passed every item:

.. code-block:: text

   pass  die aspect 1.2000 is 1.2:1
   pass  placed utilization 54.7% within 48.0% to 57% (cells 11899 um2, SRAMs 10438 um2)
   pass  SLVT share 4.1% of 86159 cells, at most 25%
   check_placed: all passed, 12180 scan flops

The early sign-off run passed all five of its checks on D1a, D1b and D1c
(lock, placement taps, exceptions, constrained, sdc; 142,880 timed
endpoints).

The round-key broadcast, the requirements' named risk, is far from the
limit at placement. On D1c the worst path from the expander's round-key
register to an engine's is +669.6 ps (to engine 1), with 197 ps of
arrival. The expander's flops centre on (127.0, 119.5) um, under the key
channel, and the three engines' flops on x = 104.1, 137.2 and 141.4 um at
y = 82 to 88 um. The placer interleaves the engines over x = 69 to 180 um
rather than laying them side by side, so no engine is farther from the
expander than another by more than a few tens of micrometres.

The worst setup path of D1c runs into the ingress (to
``u_ingress.sector_lba_q[38]``, +78.2 ps). On D1b it was the output
buffer's unload mux, from ``u_cipher.out_chunk[1]`` to
``u_cipher.cx_data[9]`` (+59.1 ps), whose chunk select chooses among six
slots and drives 154 loads through four levels of buffers. Stage A lost
40 ps from D1b to D1c in the smaller core, with 183 ps left.

5  Tree step and global routing
===============================

``make e3-groute`` on D1c (ten threads) took 6 min 54 s for the tree step
and 9 min 6 s for global routing with its repair. The tree hooks worked on
the new outline unchanged: every macro clock leads its wrapper registers
by 61.2 to 122.3 ps at FF (the plan asks at least 55 ps), the read leads
are 73.5 to 133.2 ps (under 140 ps), the 1,186 port registers lie within
25.5 ps of their mean arrival at SS (47 ps allowed), and the lockup step
added 61 latches at branch crossings. Global routing left no overflow on
any layer, as on D1b (20.53% usage):

.. code-block:: text

   M2              824923        313078           37.95%             0 /  0 /  0
   M3             1118879        383400           34.27%             0 /  0 /  0
   M4              856315        195592           22.84%             0 /  0 /  0
   Total          5141710       1072212           20.85%             0 /  0 /  0

The repair after global routing started from -1.8 ps (u_ingress
.data_entry1_q[26]) and ended at +3.1 ps with one buffer removed and 265
hold buffers added, against +2.2 ps in the slice's R16 at the same step.
With no overflow and setup met on the global routes, the detailed route
was started (run D2).
