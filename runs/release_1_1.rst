.. ----------------------------------------------------------------------------
.. release_1_1.rst    Release 1.1 of the slice
.. ----------------------------------------------------------------------------

##########################
Oeiras-XSF Release 1.1
##########################

Release 1.1 is commit 51eaaa6. Run R14 built it with one ``make signoff
FLOW_CORES=10 SIGNOFF_ARGS=--record`` from a fresh clone of 51eaaa6 with an
empty build folder, and ``signoff run signoff/oeiras_xsf_eco.toml -D
variant=eco --release`` then ran on the same build. The run is recorded in
the R14 run record.

Release 1.1 was first named at commit 74a1234, built by run R13 from
2c05562, whose own sign-off failed on four hand-off views that it rebuilt
and whose proof of mutant 18 did not converge; its release run passed with
74a1234's views copied into R13's build. 51eaaa6 differs from 74a1234 in
the proof of mutant 18 (tests/formal/mbist_settle), the pending list (now
empty) and documents and records, none of which the flow reads, and R14
gave the same stage databases and views as R13.

Verdicts
========

The following table gives the verdict of each run.

=====================================  ======================================
Run                                    Verdict
=====================================  ======================================
R14 make signoff (sign-off command)    SIGNOFF PASS: 30 passed, N/A
                                       antenna, levels, faults, record;
                                       own scripts passed, make formal ten
                                       of ten; exit 0 after 4 h 24 min
R14 signoff run --release              SIGNOFF PASS: 31 passed, N/A
                                       antenna, levels, faults; 24 minutes
R13 make signoff, at 2c05562           SIGNOFF FAIL: rebuilt failed on four
                                       views; make formal failed (mutant
                                       18 undecided); exit 2 after 4 h 57
                                       min
R13 signoff run --release with         SIGNOFF PASS: 31 passed, N/A
74a1234's views                        antenna, levels, faults; 21 minutes
=====================================  ======================================

R14's release run read the locked limits beside the clone (lock passed),
compared the figures with runs/signoff.csv as R14 had written it (record)
and judged every check under the release bars, where no pending row
counts. Its lines read:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 322 s
   PASS  electrical   31 of 31 items passed, 596 s
   PASS  slack        108 of 108 items passed, 607 s
   PASS  mutants      2 of 2 items passed, 1293 s
   PASS  rtl          7 of 7 items passed, 1394 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oeiras_xsf-eco: 31 passed; not applicable: antenna, levels, faults

Hand-off views
==============

``make handoff`` builds the views from R14's final database (eco variant),
as for release 1.0 (see the record of release 1.0 for the list and their
checks). The committed LEF, SDC and TAP map equal release 1.0's. The
Liberty models and the chain definition were first written by R13, and R14
rebuilt every committed view byte for byte (rebuilt, 11 of 11). The checks
of the views in R14 read:

.. code-block:: text

   HANDOFF SDC CHECK PASS
   CHAIN DEFINITION PASS: 24 chains of 469 to 470 flops, 11279 flops, 50 lockups, built stage, written to build/flow/handoff/oeiras_xsf_scan_chains.txt
   SCAN SHIFT PASS: 24 chains, 11279 flops and 50 lockups in place, 566 shift cycles

The netlist with power pins has no check of its own, and the Liberty models
rest on the typical-only SRAM views at every corner, so their SRAM figures
are estimates.
