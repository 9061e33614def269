.. ----------------------------------------------------------------------------
.. r11_signoff.rst    Clean make signoff at the release commit
.. ----------------------------------------------------------------------------

#########################################
R11: Clean make signoff at Release 1.0
#########################################

R11 is one ``make signoff FLOW_CORES=10 SIGNOFF_ARGS=--record`` from a
fresh clone of commit a6953f5 with an empty build folder and an empty home
directory. It rebuilt the slice from the RTL to GDS, wrote the hand-off
views, ran the sign-off command with every group and then the project's
own scripts, and exited 0.

===========================  =============================================
Item                         Value
===========================  =============================================
Commit                       a6953f5
Wall time                    2 h 05 min (flow 91 min, of which detailed
                             route 59 min; views, sign-off and own scripts
                             34 min)
Peak memory                  30.9 GB (detailed route at ten threads)
Router violations            0, global route overflow 0
===========================  =============================================

Every stage database has the same hash as R10's, which ran the same flow
inputs at the same thread count, so R9, R10 and R11 are one layout. The
sign-off figures written to runs/signoff.csv are R9's to the last digit.

Sign-off
========

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  slack        108 of 108 items passed, 432 s
   PASS  electrical   31 of 31 items passed, 428 s
   PASS  drc          3 of 3 items passed, 908 s
   PASS  gatesim      24 of 24 items passed, 909 s
   PASS  mutants      2 of 2 items passed, 1009 s
   PASS  ir           2 of 2 items passed, 1026 s
   OPEN  rtl          3 of 6 items passed, 1063 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN oeiras_xsf (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, levels, faults, record

The lock check read N/A because the fresh clone had no locked copy beside
it. The release run on the same build, with the lock beside it, compared
it (Release 1.0 record). The rtl check fails as in R10's bisection
(16 m_data_tkeep outputs and 30 bank 2 macro address inputs unmatched,
157 final registers unpaired) and stays in signoff/pending.

Own scripts
===========

.. code-block:: text

   FOURSTATE PASS: control outputs known, inputs ready 4 cycles after reset
   CHAIN DEFINITION PASS: 24 chains of 469 to 470 flops, 11279 flops, 82 lockups, built stage, written to build/flow/handoff/oeiras_xsf_scan_chains.txt
   SCAN SHIFT PASS: 24 chains, 11279 flops and 82 lockups in place, 566 shift cycles
   pass  final utilization 55.8% within 55.5% to 57% (cells 10797 um2, SRAMs 10438 um2)
   pass  SLVT share 3.2% of 75731 cells, at most 25%
   pass  chain heads and tails within 106 um of their ports (longest 75.3 um)
   pass  every link across clocks or top-level branches passes a lockup (82 crossings, 0 without)
   check_placed: all passed, 11279 scan flops
   HANDOFF SDC CHECK PASS
   total                  104.8     0.98     8.0%  pass
   clk        11206      287.8      331.4      365.9       34.5
   CLOCK REPORT PASS at the slow corner
   CLOCK REPORT PASS at the typical corner
   CLOCK REPORT PASS at the fast corner

The hand-off step also ran the LEF check (650 signal pins, 63 supply
shapes, obstructions on M1 to M7, 0 faults) and the port arc check of the
Liberty models (0 faults at three corners, the same table as R10's).

Figures
=======

======================================  ==============================
Figure                                  R11
======================================  ==============================
Setup, worst (func, bist, jtag at SS)   +21.3 ps
Setup, shift and capture at SS          +610.6 ps, +317.2 ps
Hold, worst                             +0.3 ps (FF), +20.2 ps at SS
Worst slew                              308 ps at SS, 318 ps at FF, of 320
Port-register skew, worst mode          16.1 ps of 47.2
Clock spread at SS (own report)         34.5 ps
Die                                     219.024 x 182.520 um, 39,976 um2
Routed utilization                      55.8%
SLVT share                              3.2%
Hold buffers, % of cell area            0.98
IR drop, VDD                            1.13% (7.9 mV) at 98.9 mW
Coverage, lines and branches            99.2%, 99.2%
Mutants                                 26 of 30, control 20 of 20
======================================  ==============================

Nothing failed apart from rtl. The ECO stage is not part of ``make
signoff`` and was not run in R11 (run R10, ECO).
