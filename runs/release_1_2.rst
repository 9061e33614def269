.. ----------------------------------------------------------------------------
.. release_1_2.rst    Release 1.2 of the slice (revision 1)
.. ----------------------------------------------------------------------------

##########################
Oeiras-XSF Release 1.2
##########################

Release 1.2 is commit 324ee11, revision 1 of the slice. Run R16 built it
with one ``make signoff FLOW_CORES=10 SIGNOFF_ARGS=--record`` from a fresh
clone of 324ee11 with an empty build folder, and ``signoff run
signoff/oeiras_xsf_metal.toml -D variant=metal --release`` then ran on the
same build. The run is recorded in the R16 run record, and the change and
its route in the R15 run record.

Changes since 1.1
=================

Revision 1 changes two things at the ports (Oeiras-XSF Interface, sections
5 and 7.1). A sector whose slot has Encrypt metadata set while its format
has 8-byte metadata leaves as in revision 0, with its error flag set, and
IDCODE reads 32'h1005_F001. The change is made on release 1.1's final
database with seven spare cells and four moved pins, in metal only. The
RTL, testbench and scripts of release 1.1 are unchanged, and eco/ holds the
patches that give revision 1.

Verdicts
========

The following table gives the verdict of each run.

=====================================  ======================================
Run                                    Verdict
=====================================  ======================================
R16 make signoff (sign-off command)    SIGNOFF PASS: 30 passed, N/A
                                       antenna, levels, faults, record;
                                       own scripts passed, make formal ten
                                       of ten; exit 0 after 4 h 10 min
R16 signoff run --release              SIGNOFF PASS: 31 passed, N/A
                                       antenna, levels, faults; 21 minutes
=====================================  ======================================

R16's release run read the locked limits beside the clone (lock passed),
compared the figures with runs/signoff.csv as R16 had written it (record)
and judged every check under the release bars, where no pending row
counts. Its lines read, in part:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 529 s
   PASS  slack        108 of 108 items passed, 718 s
   PASS  gatesim      24 of 24 items passed, 1093 s
   PASS  routing      6 of 6 items passed, 1114 s
   PASS  drc          3 of 3 items passed, 1126 s
   PASS  mutants      2 of 2 items passed, 1202 s
   PASS  rtl          7 of 7 items passed, 1303 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oeiras_xsf-metal: 31 passed; not applicable: antenna, levels, faults

Hand-off views
==============

``make handoff`` builds the views from R16's final database (metal
variant), as for release 1.0 (see the record of release 1.0 for the list
and their checks). The LEF, the five SDCs and the chain definition equal
release 1.1's, the TAP map differs in the IDCODE value and version field,
and the Liberty models are R15h's, which R16 rebuilt byte for byte
(rebuilt, 11 of 11). The checks of the views in R16 read:

.. code-block:: text

   HANDOFF SDC CHECK PASS
   CHAIN DEFINITION PASS: 24 chains of 469 to 470 flops, 11279 flops, 50 lockups, built stage, written to build/flow/handoff/oeiras_xsf_scan_chains.txt
   SCAN SHIFT PASS: 24 chains, 11279 flops and 50 lockups in place, 566 shift cycles

The netlist with power pins has no check of its own, and the Liberty models
rest on the typical-only SRAM views at every corner, so their SRAM figures
are estimates.

Open at release
===============

- The change costs 13 metal masks (M1 to M7 and V1 to V6), not two or
  three, because changed nets are routed whole and the DRT-1231 rule routes
  90 more. Four recorded tries to route the changed nets alone against held
  wires (R15c to R15f) left corner-spacing misses or did not converge.
- Hold at FF is +6.9 ps against release 1.1's +7.8 ps, above the goal of
  +6 ps.
