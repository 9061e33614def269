.. ----------------------------------------------------------------------------
.. r17_release.rst    Release 1.3 in one run
.. ----------------------------------------------------------------------------

##################################
R17: Release 1.3 in One Run
##################################

Run R17 is the release run of the three-engine derivative: one ``make
e3-signoff`` from a fresh clone of commit aa8d3a1 with no build folder,
followed by ``signoff run --release`` on its build. It built revision 1's
sources with ``ENGINES`` = 3, ran the slice's flow on the derivative's
outline with its floorplan script and clock tree rule, the hold ECO of
flow/e3/eco.tcl, the hand-off views, the sign-off command on
signoff/oeiras_xsf_e3.toml and the project's own scripts.

The run
=======

R17 ran in /var/cache/oeiras_xsf/r17, with the locked limits in the clone
and signoff/pending empty:

.. code-block:: text

   make e3-signoff FLOW_CORES=10 SIGNOFF_ARGS=--record

It started at 16:36 UTC and ended at 20:01 UTC with exit status 0, after
3 h 25 min. From 16:38 to 16:57 the CI run of cb6931c ran beside it
(``.ci/run`` in a fresh clone with an empty HOME, four jobs of four
cores); nothing else ran after that.

Every stage database has the same MD5 hash as in run D3 (commit 1660b59,
whose flow inputs aa8d3a1 does not change): 1_2_yosys.v, 2_floorplan.odb,
3_place.odb, 4_cts.odb and 5_route.odb of the base, and 5_route.odb and
6_final.odb of the variant e3. Every committed hand-off view equals the one
R17 rebuilt (LEF, three Liberty models, five SDCs, chain definition, TAP
map: rebuilt, 11 of 11), and runs/signoff.csv, which R17 wrote with
``--record``, did not change.

The stage times at ten threads were as follows. The times are the flow
logs' elapsed times; the route figures are the router's elapsed time and
peak memory (DRT-0267).

=======================  ==========  ==========  ============
Stage                    R17         D3          R17 peak
=======================  ==========  ==========  ============
Synthesis                2 min 13 s  2 min 15 s  \-
Global placement         9 min 2 s   8 min 3 s   \-
Clock tree               8 min 28 s  8 min 56 s  \-
Global route             7 min 41 s  9 min 37 s  \-
Base detailed route      65.5 min    83.2 min    33.0 GB
Hold ECO route           27.9 min    31.6 min    36.1 GB
=======================  ==========  ==========  ============

D3 ran beside a CI run for its first hour; R17's routes, shorter with the
same results, ran on an otherwise idle machine. The base route went from
37,465 violations after its first pass to 4,872, 3,690, 116 and 0, as in
D3, and neither route logged DRT-0255. The hold ECO's summary, from
its own extraction:

.. code-block:: text

   ECO summary, slack over the slow and fast corners
                                 before     after
     worst setup slack (ps)         2.7       4.6
     worst hold slack (ps)         -6.3       7.3
     cells added                    493
     buffers added                  493
     cells resized                    0
     nets routed again             3623
     route violations                 0

Sign-off of the derivative
==========================

The sign-off command on the variant e3, inside make e3-signoff, read:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       6 of 6 items passed, 257 s
   PASS  bench        16 of 16 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 327 s
   PASS  lvs          7 of 7 items passed, 486 s
   PASS  equiv        6 of 6 items passed, 549 s
   PASS  electrical   31 of 31 items passed, 710 s
   PASS  slack        108 of 108 items passed, 727 s
   PASS  gatesim      24 of 24 items passed, 1057 s
   PASS  drc          3 of 3 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1219 s
   PASS  ir           2 of 2 items passed, 1325 s
   PASS  rtl          7 of 7 items passed, 1374 s
   PASS  clocks       40 of 40 items passed, 1426 s
   PASS  routing      6 of 6 items passed, 1626 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oeiras_xsf_e3: 30 passed; not applicable: antenna, levels, faults, record

Its figures equal D3's:

- setup +4.6 ps at SS (func), hold +7.3 ps at FF, 108.0 mW at TT
- IR drop 1.09% (7.64 mV) on VDD and 1.03% (7.24 mV) on VSS
- worst slew 298.8 ps at SS and 279.6 ps at FF against 320 ps; worst
  capacitance 15.1 fF against 23.0 fF
- port-register skew 17.6 ps in func, bist and jtag (bound 47.2 ps) and
  25.5 ps in capture (bound 0.5 ns); clock slew at the register pins
  25.5 ps at TT (bound 60 ps)
- coverage 99.7% of lines and 99.4% of branches; mutants 26 of 30 with the
  same four survivors as the slice
- 89,304 cells after synthesis, cell area 12,383 um2, wire length
  631,292 um

The project's own scripts then passed:

- four-state run: ``FOURSTATE PASS: control outputs known, inputs ready 4
  cycles after reset``
- chain definition and scan shift: 24 chains of 507 to 508 flops, 12,180
  flops, 62 lockups, 604 shift cycles
- placed-design check at the final stage: 56.2% (cells 12,531 um2, SRAMs
  10,438 um2), SLVT 4.2% of 89,834 cells, 77 spare groups with every flop
  within 15.1 um of one
- hand-off SDC check
- hold classes: 1.32% of cell area in all, every class within its share
- ``make flat-top``: FF hold +7.3 ps alone and +7.0 ps flat in func (the
  flat view's worst endpoint reads +8.3 ps alone), +7.3 ps in shift; SS
  setup +4.6 ps, hold +8.8 ps in func and +25.2 ps in shift
- clock reports at SS, TT and FF: no pin over 60 ps at TT (worst 48.8 ps,
  clock_split_18/A) or FF; at SS clock_split_18/A reads 70.9 ps and the
  input of engine 0's gate buffer 70.3 ps, where the budget is judged at
  TT; clk registers spread 45.8 ps at SS
- ``make e3-formal``: ten of ten tasks as expected (each mutant proof
  passes, each control fails)

Release run
===========

``signoff run signoff/oeiras_xsf_e3.toml --release`` ran on R17's build
from 20:07 to 20:32 UTC (25 minutes) and exited with status 0. It read the
locked limits in the clone (lock), compared the figures with
runs/signoff.csv as R17 had written it (record) and judged every check
under the release bars, where no pending row counts. Every check passed;
its lines read, in part:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  slack        108 of 108 items passed, 839 s
   PASS  gatesim      24 of 24 items passed, 946 s
   PASS  drc          3 of 3 items passed, 1022 s
   PASS  mutants      2 of 2 items passed, 1126 s
   PASS  ir           2 of 2 items passed, 1166 s
   PASS  rtl          7 of 7 items passed, 1249 s
   PASS  routing      6 of 6 items passed, 1474 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oeiras_xsf_e3: 31 passed; not applicable: antenna, levels, faults

Its figures are those of the sign-off inside make e3-signoff above.
