.. ----------------------------------------------------------------------------
.. release_1_0.rst    Release 1.0 of the slice
.. ----------------------------------------------------------------------------

##########################
Oeiras-XSF Release 1.0
##########################

Release 1.0 is commit a6953f5. Run R11 built it with one ``make signoff
FLOW_CORES=10 SIGNOFF_ARGS=--record`` from a fresh clone with an empty
build folder and an empty home directory, and ``signoff run
signoff/oeiras_xsf.toml -D variant=base --release`` then ran on the same
build. The run itself is recorded in the R11 run record.

Verdicts
========

=====================================  ======================================
Run                                    Verdict
=====================================  ======================================
make signoff (sign-off command)        SIGNOFF OPEN: 27 passed, rtl open
                                       (pending), N/A lock, frozen, antenna,
                                       levels, faults, record; exit 0
signoff run --release                  SIGNOFF FAIL: 29 passed, rtl failed,
                                       N/A frozen, antenna, levels, faults;
                                       17 minutes
=====================================  ======================================

The release run read the locked limits beside the clone (lock passed) and
compared the figures with runs/signoff.csv as R11 had written it (record
passed). Under the release bars a pending row does not count, so rtl
fails there:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 1007 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL oeiras_xsf (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults

Release 1.0 is therefore not signed off. Its one open item is the rtl
check, which loses its register pairing on the scan lockup latches (run
R10, rtl check). Equiv between the synthesized and the final netlist and
gatesim on the final netlist pass in both runs.

Hand-off views
==============

``make handoff`` builds the following views from R11's final database
(base variant). Those that are committed lie under handoff/, and sign-off
(rebuilt) holds each equal to the one that R11 built, the Liberty figures
within 1%. The others are built under build/flow/handoff only.

=============================  ==========================  =========  ==============================================
View                           File                        Committed  Check in R11
=============================  ==========================  =========  ==============================================
GDS with fill                  oeiras_xsf.gds              no         sign-off drc and lvs
Netlist                        oeiras_xsf.v                no         sign-off equiv, rtl and gatesim (final netlist)
Netlist with power pins        oeiras_xsf_pg.v             no         none of its own
SPEF at SS, TT and FF          oeiras_xsf_<corner>.spef    no         clock report at three corners
LEF abstract                   oeiras_xsf.lef              yes        handoff_views.py lef, rebuilt
Liberty at SS, TT and FF       oeiras_xsf_<corner>.lib     yes        handoff_views.py arcs, rebuilt
SDC of the five modes          oeiras_xsf_<mode>.sdc       yes        make handoff-sdc-check, rebuilt
Scan chain definition          oeiras_xsf_scan_chains.txt  yes        scan shift simulation, rebuilt
TAP register map               oeiras_xsf_tap.json         yes        tap_map.py --check (make ci), rebuilt
=============================  ==========================  =========  ==============================================

The committed views carry their generator in their header but not the
commit, because sign-off compares them byte for byte (Liberty within 1%)
with the ones that a later commit rebuilds. This record names the run and
commit that made them. The Liberty models rest on the typical-only SRAM
views at every corner, so their SRAM figures are estimates.

The checks of the views in R11 read:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   handoff_views: build/flow/handoff/oeiras_xsf.lef: 650 signal pins, 63 supply shapes, obstructions on M1 M2 M3 M4 M5 M6 M7, 0 faults
   handoff_views: 0 faults, table in build/flow/handoff/arcs.rst
   HANDOFF SDC CHECK PASS
   CHAIN DEFINITION PASS: 24 chains of 469 to 470 flops, 11279 flops, 82 lockups, built stage, written to build/flow/handoff/oeiras_xsf_scan_chains.txt
   SCAN SHIFT PASS: 24 chains, 11279 flops and 82 lockups in place, 566 shift cycles

The netlist with power pins has no check of its own. The LEF check does
not see a pin moved along its own edge, and the abstract carries no
antenna data.
