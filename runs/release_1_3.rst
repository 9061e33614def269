.. ----------------------------------------------------------------------------
.. release_1_3.rst    Release 1.3, the three-engine derivative
.. ----------------------------------------------------------------------------

##########################
Oeiras-XSF Release 1.3
##########################

Release 1.3 is commit aa8d3a1, the three-engine derivative
``oeiras_xsf_e3`` beside the two-engine slice of release 1.2. Run R17
built it with one ``make e3-signoff FLOW_CORES=10 SIGNOFF_ARGS=--record``
from a fresh clone of aa8d3a1 with an empty build folder, and ``signoff
run signoff/oeiras_xsf_e3.toml --release`` then ran on the same build. The
run is recorded in the R17 run record, and the derivative's first runs in
the D1, D2 and D3 run records.

Changes since 1.2
=================

The derivative is revision 1 of the slice (release 1.2) with three AES
round engines instead of two (``ENGINES`` = 3, e3/engines.patch), hardened
in an outline of its own, 226.800 x 189.000 um, by the slice's flow with
its own floorplan script, clock tree rule and hold ECO (flow/e3). Its ports,
registers and TAP map are revision 1's, IDCODE included. A 4,096-byte
sector with 64 encrypted metadata bytes takes 1,262 cycles against 1,850,
so eight slices carry 220 Gb/s of data at 1.06 GHz. The slice of release
1.2 is unchanged and still built by ``make signoff``; Oeiras-XSF
Specification, section 10 describes the derivative, and Oeiras-XSF
Integration Notes, section 11 compares the two counts for the top.

Verdicts
========

The following table gives the verdict of each run.

=====================================  ======================================
Run                                    Verdict
=====================================  ======================================
R17 make e3-signoff (sign-off          SIGNOFF PASS: 30 passed, N/A
command)                               antenna, levels, faults, record;
                                       own scripts passed, make e3-formal
                                       ten of ten; exit 0 after 3 h 25 min
R17 signoff run --release              SIGNOFF PASS: 31 passed, N/A
                                       antenna, levels, faults; 25 minutes
=====================================  ======================================

R17's release run read the locked limits in the clone (lock), compared the
figures with runs/signoff.csv as R17 had written it (record) and judged
every check under the release bars, where no pending row counts. Its lines
read, in part:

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

The derivative's figures, each from R17: setup +4.6 ps at SS, hold +7.3 ps
at FF (+7.0 ps in a one-instance top), 108.0 mW at TT, static IR 1.09% on
VDD and 1.03% on VSS, 56.2% routed utilization of a 226.800 x 189.000 um
die, 89,834 placed cells, 24 scan chains of 507 and 508 flops, and 1,262
cycles for a 4,096-byte sector with 64 encrypted metadata bytes (bench).

Hand-off views
==============

``make e3-handoff`` builds the derivative's views from R17's final
database (variant e3) into build/flow_e3/handoff. The LEF, the three
Liberty models and the chain definition are the derivative's own; the five
SDCs and the TAP map equal the slice's. They are committed under
handoff/e3, and R17 rebuilt every one of them byte for byte (rebuilt, 11
of 11). The Liberty models rest on the typical-only SRAM views at every
corner, so their SRAM figures are estimates.

Open at release
===============

None of the following is a miss of a specification limit or of a sign-off
check.

- The hold ECO routes only the changed nets and their neighbours, but its
  router passes over the whole die: 27.9 min in R17 against 65.5 min for
  the base route.
- At SS two clock-tree pins on the net of engine 0's clock gate read 70.9
  and 70.3 ps. The own 60 ps budget is judged at TT, where the worst pin
  of the tree reads 48.8 ps.
- The clock tree step's hold repair inserts 1,481 buffers, against 1,052
  before the derivative's clock tree rule (D2). Hold buffers are 1.32% of
  cell area in all.
- The comment of the derivative's locked limits still quotes the area
  estimate made before the first synthesis (design review row T7).
- Release 1.2 was not rebuilt at the release commit to compare its hashes
  with R16's. No flow script of the slice up to its final databases
  changed since release 1.2.
