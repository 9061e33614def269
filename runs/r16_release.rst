.. ----------------------------------------------------------------------------
.. r16_release.rst    Release 1.2 in one run
.. ----------------------------------------------------------------------------

##################################
R16: Release 1.2 in One Run
##################################

Run R16 is the release run of revision 1: one ``make signoff`` from a fresh
clone of commit 324ee11 with no build folder, followed by ``signoff run
--release`` on its build. It rebuilt release 1.1's base and eco variants,
revision 1's synthesis and metal stage, and the hand-off views, signed off
the metal variant and ran the project's own scripts.

The run
=======

R16 ran in /var/cache/oeiras_xsf/r16, with the locked limits beside the
clone:

.. code-block:: text

   make signoff FLOW_CORES=10 SIGNOFF_ARGS=--record

It started at 20:34 UTC and ended at 00:44 UTC with exit status 0, after
4 h 10 min. Nothing else ran on the machine during it.

Every stage database has the same MD5 hash as in the run that it repeats:
release 1.1's (R14) for 1_2_yosys.v, 2_floorplan.odb, 3_place.odb,
4_cts.odb and the base's 5_route.odb, and for the eco variant's 5_route.odb
and 6_final.odb; R15h's for revision 1's netlist (1_2_yosys.v of the metal
variant) and the metal variant's 6_final.odb. The GDS compared with R15h's
by ``scripts/gds_layers.py`` has no layer, instance or cell that differs
(the two files are not equal byte for byte, and their bytes were not
compared further). Every committed hand-off view equals the one R16
rebuilt (LEF, three Liberty models, five SDCs, chain definition, TAP map),
and runs/signoff.csv, which R16 wrote with ``--record``, did not change.

The stage times at ten threads were:

==========================  ===========  ===========  ============
Step                        Start (UTC)  Route (min)  Peak (GB)
==========================  ===========  ===========  ============
Base detailed route         20:56        57.3         30.2
Eco route (hold ECO)        22:00        61.7         31.8
Metal ECO route             23:24        25.9         31.9
==========================  ===========  ===========  ============

The metal stage's own report gives 30.3 min for its route step (R15h 20.9
min), with the same 109 nets (19 changed, 90 under the DRT-1231 rule) and 0
violations. The route figures are the router's elapsed time and peak memory.

Sign-off of the metal variant
=============================

The sign-off command on the metal variant, inside make signoff, read:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  gatesim      24 of 24 items passed, 1067 s
   PASS  drc          3 of 3 items passed, 1131 s
   PASS  routing      6 of 6 items passed, 1165 s
   PASS  rtl          7 of 7 items passed, 1332 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oeiras_xsf-metal: 30 passed; not applicable: antenna, levels, faults, record

Its figures equal R15h's: setup +14.9 ps at SS (func, bist, jtag), hold
+6.9 ps at FF, 98.99 mW, 39,976 um2 die. The setup and hold table by mode
and corner against release 1.1 is in the R15 run record.

The project's own scripts then passed:

- four-state run: ``FOURSTATE PASS: control outputs known, inputs ready 4
  cycles after reset``
- chain definition and scan shift: 24 chains of 469 to 470 flops, 11,279
  flops, 50 lockups, 566 shift cycles
- placed-design check at the final stage, with ``spares taken by the metal
  ECO drive logic (7 taken, 0 idle)`` and every flop within 15.3 um of a
  spare group
- hand-off SDC check and hold classes (every class within its share)
- ``make flat-top``: FF hold +6.3 ps in func (block +6.9) and +6.9 ps in
  shift; SS hold +18.4 ps in func and +25.3 ps in shift
- clock reports at SS, TT and FF

``make formal`` ran all ten tasks as expected:

=========================  ========  =========
Task                       Status    Time (s)
=========================  ========  =========
mbist_settle mutant        PASS      5
mbist_settle control       FAIL      0
meta_buffer mutant         PASS      34
meta_buffer control        FAIL      2
meta_buffer rule           PASS      1
meta_buffer rule_control   FAIL      2
ingress_writer mutant      PASS      134
ingress_writer control     FAIL      71
format_reset mutant        PASS      23
format_reset control       FAIL      50
=========================  ========  =========

Layers changed
==============

``make gds-layers`` on R16's build (not part of make signoff, run after it)
compared the metal variant's GDS with the eco variant's, that is, release
1.2 with release 1.1:

.. code-block:: text

   Metal masks that differ: 13 (M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7).
   Child cells that differ: none.
   Result: metal-only change, base unchanged, 13 metal masks differ.

Release run
===========

``signoff run signoff/oeiras_xsf_metal.toml -D variant=metal --release``
ran on R16's build from 00:45 to 01:06 UTC (21 minutes) and exited with
status 0. It read the locked limits beside the clone (lock), compared the
figures with runs/signoff.csv as R16 had written it (record) and judged
every check under the release bars, where no pending row counts. Every
check passed; its lines read, in part:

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
