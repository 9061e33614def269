.. ----------------------------------------------------------------------------
.. r18_release.rst    Release 1.4 in one run
.. ----------------------------------------------------------------------------

##################################
R18: Release 1.4 in One Run
##################################

Run R18 is the release run of the derivative in the slice's outline: one
``make e3-signoff`` from a fresh clone of commit 66ce246 with no build
folder, followed by ``signoff run --release`` on its build. It
synthesized rtl/ (revision 1, three engines, composite-field S-box), ran
the flow of flow/config.mk on the slice's outline with the pins of
release 1.2, the hold ECO of flow/eco.tcl, the hand-off views, the
sign-off command on signoff/oeiras_xsf_e3.toml and the project's own
scripts.

The run
=======

R18 ran in /var/cache/oeiras_xsf/r18, with the locked limits in the clone
and signoff/pending empty:

.. code-block:: text

   make e3-signoff FLOW_CORES=10 SIGNOFF_ARGS=--record

It started at 03:44 UTC and ended at 06:13 UTC with exit status 0, after
2 h 29 min. From 03:49 to 04:07 the CI run of 81b5a84 ran beside it
(``.ci/run`` in a fresh clone with an empty HOME, two jobs of two cores);
nothing else ran after that.

Every stage database has the same SHA-1 hash as in run A4 (commit
b1a1137, whose flow inputs 66ce246 does not change): 1_2_yosys.v,
2_1_floorplan.odb, 3_place.odb, 4_cts.odb, 5_1_grt.odb and 5_route.odb of
the base, and 6_final.odb of the variant eco. Every committed hand-off
view equals the one R18 rebuilt (LEF, three Liberty models, five SDCs,
chain definition, TAP map: rebuilt, 11 of 11). R18 wrote runs/signoff.csv
with ``--record``: the derivative's rows now hold release 1.4's figures.

The stage times at ten threads were as follows, from the flow logs'
elapsed times; A4's first stages are those of A3, which ran in another
clone.

=======================  ==========  ==========
Stage                    R18         A4
=======================  ==========  ==========
Synthesis (mapping)      54 s        55 s
Global placement         5 min 50 s  5 min 26 s
Clock tree               6 min 55 s  6 min 29 s
Global route             5 min 28 s  5 min 25 s
Base detailed router     40.6 min    34.3 min
Hold ECO router          25.5 min    24.2 min
=======================  ==========  ==========

The base router peaked at 29.5 GB (DRT-0267) and went from 22,184
violations after its first pass to 2,660, 1,587, 39, 8, 4, 4 and 0; the
ECO's router peaked
at 32.0 GB. The hold ECO's summary, from its own extraction:

.. code-block:: text

   ECO summary, slack over the slow and fast corners
                                 before     after
     worst setup slack (ps)         2.6      36.8
     worst hold slack (ps)         -3.0       7.1
     cells added                    395
     buffers added                  395
     cells resized                    0
     nets routed again             3220
     route violations                 0

Sign-off of the derivative
==========================

The sign-off command on the variant eco, inside make e3-signoff, read:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       6 of 6 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  electrical   31 of 31 items passed, 370 s
   PASS  slack        108 of 108 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  coverage     3 of 3 items passed, 557 s
   PASS  bench        16 of 16 items passed, 838 s
   PASS  gatesim      24 of 24 items passed, 901 s
   PASS  drc          3 of 3 items passed, 940 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  mutants      2 of 2 items passed, 1063 s
   PASS  routing      6 of 6 items passed, 1145 s
   PASS  rtl          7 of 7 items passed, 1178 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oeiras_xsf_e3: 30 passed; not applicable: antenna, levels, faults, record

Its figures:

- setup +36.8 ps at SS (func, bist and jtag), +608.4 ps in shift and
  +216.0 ps in capture; hold +7.2 ps at FF, +14.6 ps at TT and +18.2 ps
  at SS
- goals: die 39,976 um2 (at most 39,977), cell area 10,908 um2 (10,530
  to 11,099), hold +7.2 ps (at least 6), aspect 1.200, three engines,
  1,262 cycles
- 99.6 mW at TT on the workload run (R17: 108.0 mW); IR drop 1.13% (7.90
  mV) on VDD at ``u_data_stage.u_bank0_hi`` and 1.09% (7.65 mV) on VSS at
  ``u_data_stage.u_bank2_lo``
- worst slew 298.9 ps at SS and 310.5 ps at FF against 320 ps; worst
  capacitance 15.2 fF against 23.0 fF; port-register skew 20.5 ps at most
- coverage 99.7% of lines and 99.2% of branches; mutants 26 of 30 with
  the same four survivors, control 100%
- 72,723 cells after synthesis, 75,859 placed, wire length 533,620 um
  (R17: 89,304, 89,834 and 631,292 um)

The project's own scripts then passed:

- four-state run: ``FOURSTATE PASS: control outputs known, inputs ready 4
  cycles after reset``
- chain definition and scan shift: 24 chains of 507 to 508 flops, 12,180
  flops, 62 lockups, 604 shift cycles
- placed-design check at the final stage: 56.5% (cells 11,047 um2, SRAMs
  10,438 um2), SLVT 10.2% of 75,859 cells, 650 ports at the slice's
  positions, 67 spare groups with every flop within 15.5 um of one
- pin comparison: ``lef_pins: PASS, build/flow/handoff/oeiras_xsf.lef
  matches reference handoff/oeiras_xsf.lef (650 signal and 2 power pins,
  SIZE 219.024 x 182.520)``
- hand-off SDC check
- hold classes: 1.29% of cell area in all, every class within its share
- ``make flat-top``: FF hold +7.4 ps alone and +5.0 ps flat in func (the
  flat view's worst endpoint reads +8.7 ps alone), +7.5 ps alone and
  +6.5 ps flat in shift; SS setup +36.8 ps, hold +18.2 ps in func and
  +26.5 ps in shift
- clock reports at SS, TT and FF: 0 of 13,418 tree pins over 60 ps; the
  worst read 53.2 ps at SS (``clkbuf_0_tck/A``), 43.6 ps at TT and 43.4
  ps at FF
- ``make formal``: twelve of twelve tasks as expected (each mutant proof
  and the S-box proof pass, each control fails)

After the run, scripts/area_classes.tcl on R18's final database gave the
cell area by class of the Oeiras-XSF Specification, section 11.5, line
for line equal to A4's: 11,046.6 um2 with the taps.

Release run
===========

``signoff run signoff/oeiras_xsf_e3.toml --release`` ran on R18's build
from 06:14 to 06:33 UTC (18 min 53 s) and exited with status 0. It read
the locked limits in the clone (lock), compared the figures with
runs/signoff.csv as R18 had written it (record) and judged every check
under the release bars, where no pending row counts. Every check passed;
its lines read, in part:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 219 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  slack        108 of 108 items passed, 393 s
   PASS  equiv        6 of 6 items passed, 547 s
   PASS  gatesim      24 of 24 items passed, 889 s
   PASS  ir           2 of 2 items passed, 908 s
   PASS  drc          3 of 3 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 1006 s
   PASS  rtl          7 of 7 items passed, 1119 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oeiras_xsf_e3: 31 passed; not applicable: antenna, levels, faults

Its figures are those of the sign-off inside make e3-signoff above. As in
every release run since R10, the rtl check notes that 35 of its 38,652
compare points (``u_ingress.current_q`` and others) rest on 20,000 random
cycles rather than a proof, and equiv and rtl compare with scan_en = 0
and leave the scan outputs out.
