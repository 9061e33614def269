.. ----------------------------------------------------------------------------
.. README.rst    Table of runs of the slice
.. ----------------------------------------------------------------------------

###########################
Oeiras-XSF Runs
###########################

Each run that decided something is listed in the following table and has a
record of its own in this folder. Timing is at SS (0.63 V, 100 C) with the
5% derates, 30 ps setup uncertainty and ideal clocks unless a record says
otherwise. Figures that rest on the typical-only SRAM views are estimates.
A dash marks a figure that the stage does not give.

====  ===================  ==========  ========  ========  ========  ========  ==========  ====  ============  =========================
Run   Stage reached        Commit      WNS (ps)  TNS (ps)  Hold WNS  Overflow  DRC         Util  Area (um2)    Record
                                                           (ps)
====  ===================  ==========  ========  ========  ========  ========  ==========  ====  ============  =========================
P1    Global placement     (E = 3)     +80.0     0         -16.0     \-        \-          52.2  21,238        p1_first_synthesis.rst
P2    Global placement     (E = 2)     +83.2     0         -16.0     \-        \-          48.7  19,691        p1_first_synthesis.rst
P3    Global placement     a1d6d90     +69.0     0         -16.1     \-        \-          52.1  19,666        p3_placed.rst
B1    Bench on RTL         a1d6d90     \-        \-        \-        \-        \-          \-    \-            b1_bench.rst
M1    Mutants, coverage    a1d6d90     \-        \-        \-        \-        \-          \-    \-            m1_mutants.rst
P4    Placement, scan      62b4801     +70.8     0         -12.9     \-        \-          52.2  19,666        p4_scan.rst
M2    Mutants, coverage    62b4801     \-        \-        \-        \-        \-          \-    \-            m1_mutants.rst
P5    Global placement     9cefd93     +35.4     0         -13.0     \-        \-          52.2  19,666        r1_clock_tree.rst
R1    Global route         9cefd93     -13.5     -13.5     0         0         \-          54.3  21,553        r1_clock_tree.rst
R2    Detailed route, GDS  9cefd93     \-        \-        \-        0         0 (router)  \-    \-            r2_routed.rst
R3    Sign-off, R2         9cefd93     +9.3      0         -23.6     \-        \-          \-    \-            r3_first_signoff.rst
R4    Sign-off rest, R2    9cefd93     \-        \-        \-        \-        0           \-    \-            r4_remaining_groups.rst
R5    Tree balance, R2     5a19721     \-        \-        \-        \-        \-          \-    \-            r5_clock_balance.rst
M3    Mutants, coverage    61c8828     \-        \-        \-        \-        \-          \-    \-            m1_mutants.rst
R6    Sign-off, full pass  5a19721     +13.9     0         -11.6     0         0           54.1  21,447        r6_second_pass.rst
R7    ECO on R6            7dc8ee5     \-        \-        \-        \-        \-          \-    \-            r7_eco.rst
R8    make signoff, R6     9041235     +13.9     0         -11.6     0         0           54.1  21,447        r6_second_pass.rst
M4    Mutants, coverage    e442da3     \-        \-        \-        \-        \-          \-    \-            rtl_freeze.rst
R9a   Tree step, 7 tries   3638901     \-        \-        \-        \-        \-          \-    \-            r9_outline.rst
R9b   Detailed route       6a3f5ee     \-        \-        \-        0         stopped     \-    \-            r9_outline.rst
R9    Sign-off, base       4828831     +21.3     0         +0.3      0         0           55.8  21,235        r9_outline.rst
R10   Rebuild, rtl check   1048257     +21.3     0         +0.3      0         0           55.8  21,235        r10_rtl_check.rst
R10e  ECO on R10, 3 tries  596921e     \-        \-        \-        \-        stopped     \-    \-            r10_eco.rst
R11   make signoff, clean  a6953f5     +21.3     0         +0.3      0         0           55.8  21,235        r11_signoff.rst
R11f  Flat top, R11        8e2ad2c     \-        \-        -1.6      \-        \-          \-    \-            r12_eco.rst
R12a  Access points, R10   ec6203d     \-        \-        \-        \-        \-          \-    \-            r12_eco.rst
R12   Base with spares     749b206     +16.9     0         +0.4      0         0           56.1  21,352        r12_eco.rst
R12e  ECO and sign-off     34753fa     +14.0     0         +7.2      \-        0           56.2  21,372        r12_eco.rst
R13a  Tree step, R12        cfff2f1     \-        \-        \-        \-        \-          \-    \-            r13_release.rst
R13b  ECO repair, R12      cfff2f1     +16.9     0         +8.0      \-        \-          \-    \-            r13_release.rst
R13   Base, release 1.1    2c05562     +12.6     0         +0.5      0         0           \-    \-            r13_release.rst
R13e  ECO and sign-off     2c05562     +14.2     0         +7.8      \-        0           56.2  21,370        r13_release.rst
R14   Base, release 1.1    51eaaa6     +12.6     0         +0.5      0         0           \-    \-            r14_release.rst
R14e  ECO and sign-off     51eaaa6     +14.2     0         +7.8      \-        0           56.2  21,370        r14_release.rst
R15a  Metal ECO route      0403f64     \-        \-        \-        \-        stopped     \-    \-            r15_metal.rst
R15b  Metal ECO, sign-off  0403f64     +14.9     0         +6.9      \-        0           56.2  21,370        r15_metal.rst
R15c  Held nets, odb       0a754cb     \-        \-        \-        \-        crashed     \-    \-            r15_metal.rst
R15d  Held nets, DEF       0a754cb     +15.0     0         +7.8      \-        8           56.2  21,370        r15_metal.rst
R15e  Held but near nets   0a754cb     \-        \-        \-        \-        stopped     \-    \-            r15_metal.rst
R15f  Held, wide spacing   0a754cb     \-        \-        \-        \-        3 (deck)    \-    \-            r15_metal.rst
R15g  make signoff, metal  74922d9     +6.2      0         +6.9      \-        0           56.2  21,370        r15_metal.rst
R15h  Metal ECO, sign-off  0278ef5     +14.9     0         +6.9      \-        0           56.2  21,370        r15_metal.rst
R16   Release 1.2, metal   324ee11     +14.9     0         +6.9      \-        0           56.2  21,370        r16_release.rst
D1    Bench, synthesis E3  99622bc     \-        \-        \-        \-        \-          \-    21,434        d1_first_placement.rst
D1a   Placement, E3        99622bc     +86.5     0         -12.7     \-        \-          53.7  21,434        d1_first_placement.rst
D1b   Global route, E3     99622bc     +59.1     0         -12.7     0         \-          53.7  21,434        d1_first_placement.rst
D1c   Global route, E3     5465395     +78.2     0         -13.1     0         \-          54.7  21,434        d1_first_placement.rst
D2    e3-signoff, E3       75de6c6     +8.5      0         -6.3      0         0           56.2  21,434        d2_first_flow.rst
D3    e3-signoff, E3       1660b59     +4.6      0         +7.3      0         0           56.2  21,434        d3_full_run.rst
R17   Release 1.3, E3      aa8d3a1     +4.6      0         +7.3      0         0           56.2  21,434        r17_release.rst
A1    Placement, trial     (trial)     -16.9     \-        \-        \-        \-          56.0  20,233        a1_area.rst
A2    Global route, trial  (trial)     +1.1      \-        \-        0         \-          54.4  19,599        a1_area.rst
A3    Global route         b1a1137     +6.0      \-        \-        0         \-          55.0  19,811        a1_area.rst
A4    make signoff         b1a1137     +36.8     0         +7.2      0         0           56.5  19,811        a1_area.rst
R18   Release 1.4, E3      66ce246     +36.8     0         +7.2      0         0           56.5  19,811        r18_release.rst
R19   Release 1.5 flow     045dc9a     -12.3     -84.0     +7.2      0         0           56.5  \-            r19_release.rst
R19b  ECO, sign-off R19    9219c3f     -6.6      -22.5     +7.1      \-        0           56.5  \-            r19_release.rst
R19c  rtl check probes     045dc9a     \-        \-        \-        \-        \-          \-    \-            r19c_rtl_check.rst
R20   Release 1.5, E3      4249b0f     +2.4      0         +7.1      0         0           56.5  \-            r20_release.rst
R20b  rtl check draws     12d54c2     \-        \-        \-        \-        \-          \-    \-            r20b_rtl_seeds.rst
====  ===================  ==========  ========  ========  ========  ========  ==========  ====  ============  =========================

Rows D1 to D3 and R17 are the three-engine derivative (E3), with its own
outline from D1c on; for D2, D3 and R17, WNS and Hold WNS are the
sign-off's (setup at SS, hold at FF) and Util the routed utilization. R17
is the run of release 1.3 at aa8d3a1 (release_1_3.rst), one make
e3-signoff from a fresh clone; its stage databases have D3's hashes.
Rows A1 to A4 and R18 are the derivative in the slice's outline (release
1.4, a1_area.rst). A1 and A2 were trials on release 1.3's sources with the
composite-field S-box, from working trees that were not committed; their
WNS is at placement (A1) and after the repair at global routing (A2), as
is A3's, and their Util is placed. A4 continued A3's databases through
sign-off, and R18 is the run of release 1.4 at 66ce246, one make
e3-signoff from a fresh clone, whose stage databases have A4's hashes.
For A4 and R18 WNS and Hold WNS are the sign-off's and Util the routed
utilization. R19 is release 1.5's layout from a fresh clone and R19b its
ECO stage and sign-off again on R19's route; their WNS, TNS and Hold WNS
are the sign-off's, and neither is signed off. R19c is a set of rtl
check runs on R19's and release 1.4's databases. R20 is release 1.5's
run, one make signoff from a fresh clone; it is not signed off (rtl
check open as a 'tool:' row). R20b is a set of rtl check runs under
other draws (--seed N) on R20's final and R19's placed databases.
Area is the synthesized cell area with the ten SRAMs (10,438 um2), and for
R1 the design area that the router reports. Util is
the placed utilization of cells and SRAMs over the core, from
flow/check_placed.tcl. Hold WNS is the fast-corner hold slack before the
clock tree is built, all of it at SRAM input pins (design review R10).
P1 and P2 ran from the working tree before the first commit of the full
RTL. The Commit column gives the commit whose files a run used. For R6,
WNS is the flow's setup slack on the extracted final database, Hold WNS the
sign-off's worst hold slack (SS), Util the routed utilization from
flow/check_placed.tcl and Area the design area at global route.
R10 and R11 ran the same flow inputs as R9 at ten threads and gave the
same stage databases, so their figures are R9's. R11 is the run of
Release 1.0 (release_1_0.rst).
R11f is flat timing of R11's final netlist in a one-instance top (Hold
WNS the flat view's at FF in func). For R12 WNS and Hold WNS are the ECO's
own figures before the repair (slow and fast corners), for R12e the
sign-off's of the ECO database (setup at SS, hold at FF); Util is the
routed utilization with the spare cells, and Area the cells, taps and
SRAMs of the final database from flow/check_placed.tcl. R12 ran synthesis
to placement at cbb8a79.
R13a and R13b ran parts of the flow on R12's databases. For R13b WNS and
Hold WNS are the ECO's own figures after its repair on the base's wires.
R13 is the first run of release 1.1 (release_1_1.rst), one make signoff
from a fresh clone of 2c05562. Its rows follow R12's: R13 gives the ECO's figures before the
repair, R13e the sign-off's of the ECO database.
R14 is the run of release 1.1 at 51eaaa6 (release_1_1.rst), one make
signoff from a fresh clone. Its stage databases and hand-off views have the
same hashes as R13's, so its figures are R13's.
The R15 runs start from R14's stage databases and make revision 1 on its
eco variant in metal only (r15_metal.rst); WNS and Hold WNS are the
sign-off's (setup at SS, hold at FF) where a sign-off ran, and DRC the
router's or sign-off's routing markers. R15a, R15c, R15e and R15f are tries
of the route. R15b was signed off at 0403f64 with the metal stage run by
hand, R15d and R15g by make signoff at eight threads, and R15h by make
handoff and the sign-off command at ten threads; R15h's final database has
R15b's hash.
R16 is the run of release 1.2 at 324ee11 (release_1_2.rst), one make
signoff from a fresh clone. Every stage database has the hash of R14's
(base and eco variants) or of R15h's (metal variant), so its figures are
R15h's.
