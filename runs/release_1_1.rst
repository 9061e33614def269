.. ----------------------------------------------------------------------------
.. release_1_1.rst    Release 1.1 of the slice
.. ----------------------------------------------------------------------------

##########################
Oeiras-XSF Release 1.1
##########################

Release 1.1 is commit 74a1234. Run R13 built it with one ``make signoff
FLOW_CORES=10 SIGNOFF_ARGS=--record`` from a fresh clone of 2c05562 with an
empty build folder, and ``signoff run signoff/oeiras_xsf_eco.toml -D
variant=eco --release`` then ran on the same build. 74a1234 differs from
2c05562 in the four hand-off views that R13 rebuilt (three Liberty models
and the chain definition) and in the pending list, and in nothing that the
flow reads. Before the release run those files were copied into R13's
clone, so that it read 74a1234's views. The run itself is recorded in the
R13 run record.

Verdicts
========

The following table gives the verdict of each run.

=====================================  ======================================
Run                                    Verdict
=====================================  ======================================
make signoff (sign-off command)        SIGNOFF FAIL: 29 passed, rebuilt
                                       failed on the four views, N/A
                                       antenna, levels, faults, record;
                                       own scripts passed but make formal
                                       (mbist_settle mutant undecided);
                                       exit 2 after 4 h 57 min
signoff run --release                  SIGNOFF PASS: 31 passed, N/A
                                       antenna, levels, faults; 21 minutes
=====================================  ======================================

The release run read the locked limits beside the clone (lock passed),
compared the figures with runs/signoff.csv as R13 had written it (record
passed) and judged every check under the release bars, where no pending
row counts. Its lines read:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 296 s
   PASS  electrical   31 of 31 items passed, 519 s
   PASS  slack        108 of 108 items passed, 525 s
   PASS  rtl          7 of 7 items passed, 1263 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oeiras_xsf-eco: 31 passed; not applicable: antenna, levels, faults

Hand-off views
==============

``make handoff`` builds the views from R13's final database (eco variant),
as for release 1.0 (see the record of release 1.0 for the list and their
checks). The committed LEF, SDC and TAP map equal release 1.0's. The
Liberty models and the chain definition are R13's. The checks of the views
in R13 read:

.. code-block:: text

   HANDOFF SDC CHECK PASS
   CHAIN DEFINITION PASS: 24 chains of 469 to 470 flops, 11279 flops, 50 lockups, built stage, written to build/flow/handoff/oeiras_xsf_scan_chains.txt
   SCAN SHIFT PASS: 24 chains, 11279 flops and 50 lockups in place, 566 shift cycles

The netlist with power pins has no check of its own, and the Liberty models
rest on the typical-only SRAM views at every corner, so their SRAM figures
are estimates.
