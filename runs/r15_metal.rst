.. ----------------------------------------------------------------------------
.. r15_metal.rst    Revision 1 on the spare cells, metal only
.. ----------------------------------------------------------------------------

########################################
R15: Revision 1 on the Spare Cells
########################################

Revision 1 sets the error flag of a sector whose slot asks for encrypted
metadata while its format has 8-byte metadata, and reads version 1 in
IDCODE (Oeiras-XSF Interface, sections 5 and 7.1). It is made on the final
database of release 1.1 (the eco variant) with metal layers only. Every
run below started from R14's stage databases, which a fresh build of
release 1.1 reproduces with the same hashes.

Patch
=====

eco/rtl.patch changes two files. In the ingress the sector record keeps
the slot's encrypt flag as it was at the packet's first beat, whatever the
metadata size, and the descriptor builder clears it for 8-byte metadata and
sets the error bit instead. In the TAP the IDCODE value becomes
32'h1005_F001. The patched copy was synthesized with the frozen script.
A scratch comparison of the two netlists' next-state functions on random
register values (96,000 vectors, not kept) found them different at
``u_ingress.desc[37]`` and ``desc[0]``, ``current_q[37]``, the four
``record_q[*][37]``, ``packet_enc_meta_q`` and ``u_tap.dr_shift[28]``, and
equal everywhere else; sign-off's equiv check is the proof.

flow/metal_eco.tcl finds the logic from those register names, checks the
cell kinds on the way, and makes the change with seven spare cells and
four moved pins. Each spare is the nearest free one of its kind to the
cells it joins:

===============  =======  ===========  ====================================
Spare            Cell     Distance um  Function
===============  =======  ===========  ====================================
spare_g020_nor0  NOR2x1   4.56         size code 0 at the descriptor's load
spare_g020_inv1  INVx1    1.11         size code not 0
spare_g020_oai0  OAI21x1  8.07         encrypt bit, inverted
spare_g020_inv0  INVx1    4.93         encrypt bit to ``desc[37]``
spare_g041_ao0   AO22x1   14.68        error bit to ``desc[0]``
spare_g060_inv0  INVx1    10.94        IDCODE bit 28 next state, inverted
spare_g060_oai0  OAI21x1  9.47         IDCODE bit 28 with its capture term
===============  =======  ===========  ====================================

The distance is from the spare's centre to the mean centre of the cells it
joins. The moved pins are ``desc[37]/D``, ``desc[0]/D``, input C of the
AND3 that forms the first-beat encrypt flag (from the 8-byte test to
first_beat) and input A1 of the scan mux of ``dr_shift[28]``. The OA21 of
the 8-byte test is left with its output open. 19 nets change their pins. Left afterwards: 66 AO22, 67 AOI21, 134 BUF, 131 INV,
134 NAND2, 133 NOR2, 65 OAI21, 67 XNOR2 and all 67 flops.

Route
=====

Six tries, each at eight threads on R14's eco database, led to the route
of the stage.

R15a. The edits came before ``global_route -start_incremental``, so the
seven new nets got no guides. The router passed four iterations (196, 63,
60 and 0 violations, 27 min, 32.1 GB), and the stage stopped:

.. code-block:: text

   [ERROR FLW-0089] The metal ECO left nets unrouted.

R15b. With the incremental global route started ahead of the edits, and
the DRT-1231 rule of runs/r12_eco.rst applied to every gcell line, because
the router's later iterations shift their workers by whole gcells, the
rule selected 90 kept nets (SRAM pin nets on M4 and scan-enable nets on
M2), and 109 nets were routed: 249, 63, 60 and 0 violations, 25.1 min,
32.4 GB. The router also moved 53 neighbours, and sign-off counted 150
rerouted nets. Against release 1.1's GDS, 13 metal masks differ (M1 to
M7, V1 to V6) and the base is unchanged. Sign-off (below) passed every
check but two that the next commits fixed.

R15c. To route the changed nets alone, every net that keeps its wires was
held: its shapes copied as special wires and the net marked special, so
the router takes them as fixed shapes. The router first stopped on the
held nets' old guides (DRT-0218, "Guide is not connected to design"); with
those cleared it routed the 19 nets in three iterations (16, 1 and 0
violations, 1.8 min) and crashed writing its results back:

.. code-block:: text

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

R15d. The same hold in a session read from DEF, which holds no access
points of earlier routes: 17, 1 and 0 violations, 1.9 min, 6.0 GB. The
router writes no wire back for a special net, and ``read_def
-incremental`` added no wires, so the 19 nets' routing was encoded from the
route's DEF into the edited database. Exactly the 19 nets had other wires,
on 11 masks (M1 to M6, V1 to V5). A ``make signoff`` on this method (commit
0a754cb) passed 28 checks, setup +15.0 ps and hold +7.8 ps, and failed
routing and drc on corner spacing between new and held wires, which the
router does not check against special wires:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 3 ... _009094_ and _040939_ at 59.065 52.209 um ...
   fail rules/Corner_Spacing/M3: 5 ... _001496_ and rev1_enc_meta_n at 66.303 62.970 um ...

R15e. Nets within 10 um of a changed net's pins kept regular (12,438) and
the rest held: the router met rules at the border between regular and
held wires that it could not mend (254, 189, 184 and 184 violations,
mostly end-of-line keep-out on M3) and was stopped.

R15f. All nets held and the changed nets given a non-default rule at twice
the spacing: 21, 1 and 0 violations, but the deck still found three
corners at the places of R15d. Why the wider spacing did not reach them was
not found. Limiting the changed nets to M2 to M4 (to save masks) stopped the
first try on guides above M4 (DRT-0155, with ``-top_routing_layer``
refused as deprecated), and the second routed in 4.0 min with 25, 2 and 0
violations; it was not signed off.

The stage therefore routes as in R15b, with every other net regular, so the
router keeps its rules to all of them.

R15g. ``make signoff SIGNOFF_VARIANT=metal FLOW_CORES=8
SIGNOFF_ARGS=--record`` at 74922d9, in a clone whose build folder held
R14's stage databases, with the build-load and first_beat signals tapped
ahead of their repair buffers (nets of 3 and 12 pins in place of 49 and
35), since a net that gains a pin is routed again whole. The stage routed
109 nets in 22.9 min (250, 62, 60 and 0 violations, 31.5 GB), and sign-off
read 29 passed with rebuilt failing on release 1.1's Liberty views. It
counted 148 rerouted nets against R15b's 150, the GDS showed the same 13
masks, and setup at SS fell to +6.2 ps on a path from
``u_ingress.packet_active_q`` to ``record_q[0]``, which the new load on
the unbuffered first_beat slowed. Commit 0278ef5 takes the taps after the
buffers again.

R15b sign-off
=============

``make signoff SIGNOFF_VARIANT=metal SIGNOFF_ARGS=--record FLOW_CORES=8``
in a build holding R14's databases, at 0403f64 with the R15b route (metal
stage run by hand):

.. code-block:: text

   SIGNOFF FAIL oeiras_xsf-metal (not signed off): 28 passed; failed: design, rebuilt

design failed on 13 bench runs against the specification's limit of 12, so
the revision test now runs inside the config run (``+test=revision`` alone
is kept for CI). rebuilt failed on the three Liberty views, which were
release 1.1's. equiv (the final netlist against the patched RTL's
synthesis), rtl, frozen (0 cells added, removed, moved or resized, 150 nets
rerouted), bench, gatesim with BIST through the TAP, slack (setup +14.9 ps
at SS, hold +6.9 ps at FF), drc, lvs, routing and goals passed.

The placed-design check took the seven spares as wired by the ECO
(``spares taken by the metal ECO drive logic (7 taken, 0 idle)``), and it
failed on a list with one more spare that drives nothing:

.. code-block:: text

   FAIL  spares taken by the metal ECO drive logic (8 taken, 1 idle) spare_g000_inv0

R15h
====

Commit 0278ef5 (taps after the repair buffers, as in R15b) at ten threads,
in a clone whose build folder held R14's stage databases: ``make handoff
SIGNOFF_VARIANT=metal FLOW_CORES=10``, which ran revision 1's synthesis and
the metal stage, then ``signoff run signoff/oeiras_xsf_metal.toml -D
variant=metal``. The stage routed 109 nets in 20.9 min (249, 63, 60 and 0
violations, 32.1 GB), and its final database has the same MD5 hash as
R15b's. The sign-off:

.. code-block:: text

   SIGNOFF FAIL oeiras_xsf-metal (not signed off): 29 passed; failed: rebuilt, record

rebuilt failed on the three Liberty views, which were still release 1.1's;
with R15h's views committed, ``--only rebuilt`` passed, 11 of 11. record
failed because the run wrote no figures; runs/signoff.csv holds the
figures that R15b's run wrote, and they equal R15h's. frozen passed with 0
changes to base layers, pins, pin order, outline and clock tree, 0 cells
added, removed, moved or resized, and 150 nets rerouted. The own scripts
were not run on R15h; they passed in R15g (74922d9), whose netlist differs
only in the two taps: four-state run, chain definition and scan shift (24
chains, 11,279 flops, 50 lockups), the placed-design check with the seven
spares taken, the hand-off SDC check, hold classes, flat timing (FF hold
+6.3 ps in func and +6.9 ps in shift) and the clock reports at three
corners (0 tree pins over 60 ps at TT), and ``make formal`` ten of ten as
expected, the format_reset mutant in 17 s.

Setup and hold of release 1.1 (R14) and of revision 1 (R15h) are given in
the following table.

=====  =======  ======  =============  ============
Check  Mode     Corner  R14 (1.1, ps)  R15h (ps)
=====  =======  ======  =============  ============
setup  func     SS              +14.2         +14.9
setup  func     TT             +139.2        +138.4
setup  func     FF             +198.4        +197.8
setup  bist     SS              +14.2         +14.9
setup  bist     TT             +139.2        +138.4
setup  bist     FF             +198.4        +197.8
setup  jtag     SS              +14.2         +14.9
setup  jtag     TT             +139.2        +138.4
setup  jtag     FF             +198.4        +197.8
setup  shift    SS             +613.3        +614.1
setup  shift    TT             +697.6        +698.0
setup  shift    FF             +745.1        +745.6
setup  capture  SS             +295.4        +297.0
setup  capture  TT             +461.1        +461.3
setup  capture  FF             +552.1        +552.5
hold   func     SS              +17.0         +18.4
hold   func     TT              +14.2         +13.1
hold   func     FF               +7.8          +6.9
hold   bist     SS              +17.0         +18.4
hold   bist     TT              +14.2         +13.1
hold   bist     FF               +7.8          +6.9
hold   jtag     SS              +17.0         +18.4
hold   jtag     TT              +14.2         +13.1
hold   jtag     FF               +7.8          +6.9
hold   shift    SS              +26.4         +25.3
hold   shift    TT              +14.2         +13.1
hold   shift    FF               +7.8          +6.9
hold   capture  SS              +26.4         +25.3
hold   capture  TT              +14.2         +13.1
hold   capture  FF               +7.8          +6.9
=====  =======  ======  =============  ============

The worst hold at FF fell from +7.8 to +6.9 ps, on a rerouted SRAM
write-data net of ``u_key_table.u_k1``, against the goal of +6 ps. Against
release 1.1's GDS (``make gds-layers``), R15h changes these layers and no
base layer:

.. code-block:: text

   M1 drawing  metal      260569      260581       168       180
   M2 drawing  metal     1150090     1150124      1768      1802
   M3 drawing  metal      975405      975550      1958      2103
   M7 drawing  metal        2703        2709         7        13
   Metal masks that differ: 13 (M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7).
   Result: metal-only change, base unchanged, 13 metal masks differ.

Not run in R15: the release run of 1.2 (one ``make signoff`` from a fresh
clone with an empty build folder) and ``signoff run --release``. Both ran
later as run R16 (r16_release.rst).
