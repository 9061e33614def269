.. ----------------------------------------------------------------------------
.. r20_release.rst    Release 1.5 run with the setup swap on the final wires
.. ----------------------------------------------------------------------------

##################################
R20: Release 1.5 Run
##################################

Run R20 built release 1.5 once more from a fresh clone, with the ECO's
second SLVT swap on its own extracted wires (flow/eco_vt.tcl), which R19b
lacked. It closes setup at SS. It is not signed off, because the rtl
check stays open as a fault of the check (record R19c).

The run
=======

R20 ran in a fresh clone of a1faa3f with an empty build folder, at eight
flow threads. ``make groute FLOW_CORES=8`` ran from 00:06 UTC. The clone
was then advanced to 4249b0f (flow/eco_vt.tcl, flow/vt_swap.tcl and the
ECO rule in flow/flow.mk), and ``make signoff FLOW_CORES=8
SIGNOFF_ARGS=--record`` ran from 00:43 UTC. During the base route the
clone was advanced to fff0435, which adds ``make cosim`` to the own
scripts and changes no flow input. Every stage database up to the base
route has R19's hash (the 5_route.odb files have the same md5), although
R19 ran at ten threads, and the base router went through R19's
violation counts (23,159, 2,420, 1,704, 49, 5, 5, 0).

================================  ============  ==========
Stage                             Time          Peak
================================  ============  ==========
Global placement (3_3)            6 min 40 s    1.7 GB
Clock tree (4_1)                  7 min 46 s    1.8 GB
Global route (5_1)                6 min 52 s    2.6 GB
Base detailed router (5_2)        52 min 28 s   28.4 GB
ECO detailed router               32 min 34 s   30.9 GB
================================  ============  ==========

The ECO
=======

flow/eco.tcl read as in R19b: five slew splits, six cells swapped to SLVT
before the repair (+6.2 ps in its own session), 389 hold buffers and
3,180 nets routed again, and on its extracted final wires:

.. code-block:: text

   ECO summary, slack over the slow and fast corners
                                 before     after
     worst setup slack (ps)       -12.8      -6.6
     worst hold slack (ps)         -3.9       7.1

The new stage 5_5_eco_vt then timed the routed ECO database on that SPEF
and gave the cells of the paths within 5 ps of failing their SLVT twins,
keeping 11 cells whose hold slack was under 18 ps and every driver of a
clock net:

.. code-block:: text

   VT swap: pass 0, 7 cells to SLVT, worst setup -3.2 ps, worst hold 7.1 ps
   VT swap: pass 1, 2 cells to SLVT, worst setup 2.4 ps, worst hold 7.1 ps

No wire and no cell position changes in that stage, so the ECO's route
and placement checks still hold. The frozen check counts 389 cells
added, 15 resized (the SLVT twins of both swaps), none moved or removed,
and 2,673 nets rerouted.

Sign-off
========

``signoff run`` in the make read:

.. code-block:: text

   FAIL  slack        108 of 109 items passed
           fail pending/*: nothing fails under the pending row oeiras_xsf_e3:slack: remove the row
   OPEN  rtl          3 of 6 items passed
   OPEN  rebuilt      7 of 11 items passed
   SIGNOFF FAIL oeiras_xsf_e3 (not signed off): 27 passed; failed: slack; open: rtl, rebuilt

Every slack item passed: the only failure was the pending row of R19b's
setup miss, which the clone still held and which was then removed. rebuilt
was open because the committed Liberty models and chain definition were
release 1.4's; R20's were then committed, with the LEF, SDC files and TAP
map already equal. The rtl check failed as on R19 (record R19c) and is a
'tool:' row.

=====================================  ==================  ==================
Figure                                 R19b                R20
=====================================  ==================  ==================
Setup at SS (func, bist, jtag)         -6.6 ps             +2.4 ps
Setup in capture, shift at SS          \-                  +269.8, +614.5 ps
Hold at FF, TT, SS                     +7.1, +14.1, +8.6   +7.1, +14.1, +8.6
Cells without taps                     10,925 um2          10,925 um2
Placed cells, utilization              75,825, 56.5%       75,825, 56.5%
Power at workload (TT)                 100.1 mW            100.1 mW
IR drop                                1.15% (8.08 mV)     1.15% (8.08 mV)
Port-register skew                     19.0 ps             19.0 ps
rst_n hold in capture at FF            \-                  +18.3 ps, 0 of
                                                           1,932 below 0
=====================================  ==================  ==================

The rst_n figure is flow/report_port_hold.tcl on R20's final database
with the hand-off SPEF at FF and capture.sdc, as in R19.

The own scripts
===============

``make signoff-scripts`` passed in the make, every script of it:

=============================  ==========================================================
Script                         R20
=============================  ==========================================================
make fourstate                 FOURSTATE PASS
make scan-shift                24 chains, 12,180 flops, 65 lockups, 604 shift cycles
make check-placed              all passed, utilization 56.5%, SLVT 10.2% of 75,825 cells
make pin-check                 650 signal and 2 power pins equal to release 1.2's LEF
make handoff-sdc-check         pass
flow/hold_classes.tcl          120.9 um2 of hold buffers, 1.11% of cell area
make flat-top                  FF func hold +4.1 ps flat against +6.8 ps alone; pass
make clock-reports             0 of 13,486 tree pins over 60 ps at SS, TT and FF
make formal                    12 of 12, controls failing as they must
make cosim                     96 of 96 runs, 1.92 M cycles, 0 mismatching cycles
=============================  ==========================================================

The flat top's 4.1 ps is under the block's own 6 ps margin, as in R19b
(+4.1 ps), and not negative, which is what the top needs.

The release run
===============

``signoff run signoff/oeiras_xsf_e3.toml --release --out
build/signoff/release`` on R20's build, with the clone advanced to
12d54c2 (R20's Liberty models and chain definition committed, the slack
and rebuilt rows removed), read:

.. code-block:: text

   PASS  slack        108 of 108 items passed
   PASS  rebuilt      11 of 11 items passed
   FAIL  rtl          3 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL oeiras_xsf_e3 (not signed off): 30 passed; failed: rtl; not applicable: antenna, levels, faults

The release bars allow no open row, so the 'tool:' row of the rtl check
fails the release run. Every other check passed.
