.. ----------------------------------------------------------------------------
.. d3_full_run.rst    Derivative's second full run, from a fresh clone
.. ----------------------------------------------------------------------------

#######################################
D3: Derivative, Full Run, Fresh Clone
#######################################

D3 is the derivative's first run from an empty build folder. It ran in a
fresh clone of commit 1660b59, which adds the derivative's clock tree rule
(flow/e3/cts_post.tcl, specification section 10.5) to D2b's hold ECO, with
one invocation:

.. code-block:: text

   make e3-signoff FLOW_CORES=10 SIGNOFF_ARGS=--record

It started at 08:47 UTC and ended at 12:51 UTC (4 h 5 min) with exit
status 2. For its first hour the CI run of 9257fb8 ran beside it at two
cores a half.

1  Stages
=========

The times are the flow logs' elapsed times at ten threads.

=======================  ==========  ==========
Stage                    D3          D2
=======================  ==========  ==========
Synthesis                2 min 15 s  3 min 5 s
Global placement         8 min 3 s   8 min 39 s
Clock tree               8 min 56 s  6 min 54 s
Global route             9 min 37 s  9 min 6 s
Base detailed route      83.2 min    81.7 min
Hold ECO route           31.6 min    31.0 min
=======================  ==========  ==========

- Clock tree: the rule fed clock_split_19 (88.4 ps at SS from placement)
  through clock_feed_1 and found no other copy in its later passes. The
  step's hold repair inserted 1,481 buffers (D2: 1,052); the port
  registers lie within 19.4 ps of their mean at SS (D2: 25.5 ps).
- Global route: 0 overflow, setup +2.45 ps after its repair.
- Base detailed route: 37,465 violations after the first pass, then
  4,872, 3,690, 116 and 0; peak 33.9 GB.
- Hold ECO: setup +2.7 to +4.6 ps, hold -6.3 to +7.3 ps (its own
  extraction, slow and fast corners), 493 hold buffers added, 0 cells
  resized, 3,623 nets routed again, 0 route violations; router peak
  36.4 GB.

2  Sign-off
===========

``SIGNOFF FAIL oeiras_xsf_e3 (not signed off): 26 passed; failed: slack,
goals, record; open: rebuilt``. The three failures each read "nothing
fails under the pending row ...: remove the row": slack passed 108 of the
other 108 items, goals 7 of 7 and record wrote 17 figures to
runs/signoff.csv. Those rows were removed. rebuilt was open under its row
because the committed views were D2b's. D3's Liberty views differ from
them (LEF, SDC, chain definition and TAP map are the same), and after
they were committed, ``signoff run signoff/oeiras_xsf_e3.toml --only
rebuilt`` on D3's build passed 11 of 11 under the row, which was then
removed too. No full sign-off was run with the empty pending list.

Figures (runs/signoff.csv, oeiras_xsf_e3): setup +4.6 ps, hold +7.3 ps,
108.0 mW, 89,304 cells after synthesis, cell area 12,383 um2, wire length
631,292 um. Coverage 99.7% of lines and 99.4% of branches, mutants 26 of
30 with the same four survivors as D1, gatesim 24 of 24, ir, drc, lvs,
electrical (31 of 31), equiv, rtl and frozen passed.

3  Own scripts
==============

All passed in the same invocation:

- four-state run
- chain definition and scan shift: 24 chains of 507 to 508 flops, 12,180
  flops, 62 lockups, 604 shift cycles
- check_placed at the final stage: 56.2% (cells 12,531 um2, SRAMs 10,438
  um2), SLVT 4.2% of 89,834 cells
- hand-off SDC check
- hold classes: port 0.45%, scan 0.32%, other 0.54%, macro 0, total 1.32%
- flat-top, hold at FF: func +7.3 ps alone and +7.0 ps flat (+8.3 ps
  alone at the flat view's worst endpoint), shift +7.3
  ps; at SS func +8.8 ps, setup +4.6 ps
- clock reports at SS, TT and FF: no pin over 60 ps at TT (worst 48.8 ps,
  clock_split_18/A) or FF; at SS two pins on engine 0's gate net at 70.9
  and 70.3 ps (the budget is judged at TT); spread at SS 45.8 ps against
  47.2 ps
- make e3-formal: ten of ten as expected

4  Not done
===========

The release run of 1.3 (a fresh clone of the commit that carries D3's
views, then ``signoff run --release`` on its build) was not made. D3's
figures for port-register skew, IR by rail and worst slew were not read
out of its reports.
