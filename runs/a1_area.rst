.. ----------------------------------------------------------------------------
.. a1_area.rst    Area recovery trials, first placement and first full run in the slice's outline
.. ----------------------------------------------------------------------------

###########################
A1 to A4: Area Recovery
###########################

These runs decided the measures of release 1.4, which moves the
three-engine derivative into the slice's outline (specification, section
11). A1 and A2 are trials on release 1.3's sources with the composite-field
S-box, synthesized and placed on the slice's outline with release 1.3's
flow scripts; A2 went on through the tree step and global routing. A3 is
the head's flow at commit b1a1137, the restructured sources with the pins
placed from release 1.2's LEF, through global routing, and A4 continued
A3 through detailed routing, the hold ECO and sign-off. Timing is at SS
with the 5% derates and 30 ps uncertainty.

1  Where the area was
=====================

scripts/area_classes.tcl sorted R17's final database (release 1.3) as the
specification's table 11.1 gives: 4,440.7 um2 of scan flops, 6,793.6 um2
of synthesized logic, 1,031.8 um2 of repair, tree, hold and scan cells,
and 265.1 um2 of spares and taps, 12,531.3 um2 in all. Only 254 cells were
upsized by repair (+4.5 um2). The synthesized netlist held 646 um2 of ABC
buffers, which the floorplan step removes. A harness of sixteen table-form
S-boxes between two registers, mapped with the flow's delay script,
took 938 um2 and had 640 ps of slack at 943 ps, so stage A was far from
critical and the S-box could take a slower, smaller form.

2  Synthesis
============

Each column of the following table is one flat synthesis of the same
design, by class of synthesized cell (um2).

=========================  ========  ========  ========  ========
Class                      R17       A1        A2        A3
=========================  ========  ========  ========  ========
S-box                      table     field     field     field
ABC script                 delay     delay     area      area
Flops                      3,557.7   3,557.7   3,557.7   3,557.7
Buffers (removed later)    646.0     431.7     330.9     318.9
Other logic                6,789.3   5,803.4   5,270.0   5,493.4
Total                      10,995.2  9,795.0   9,160.7   9,372.3
=========================  ========  ========  ========  ========

A2 and A3 differ only in how the GF(2^4) inverse of the S-box is written
(a search over the 15 candidates in A2, a 16-entry case in A3). Both are
the same function, and ABC reached 223 um2 more logic from the case form
in the flat design, but only 15 um2 more in the sixteen-S-box harness. A3
keeps the case form, which reads plainly and leaves the window's margin
(section 4).

3  Placement
============

The placed design (``make check-placed report-placed``) is compared in the
following table.

=================================  ==========  ==========  ==========
Figure                             A1          A2          A3
=================================  ==========  ==========  ==========
Placed cells and taps (um2)        10,852      10,242      10,465
Placed utilization                 56.0%       54.4%       55.0%
WNS, func at SS (ps)               -16.9       +27.7       +48.8
Stage A worst (ps)                 -16.9       +98.8       +85.2
Stage A endpoints failing          6           0           0
SLVT share of cells                2.1%        9.8%        10.3%
Pins at the slice's positions      \-          13 of 650   650 of 650
=================================  ==========  ==========  ==========

A1's delay script left six stage-A endpoints short, and A1 would end
above the window after routing (57.7% estimated). A2's area script gave
fewer cells and positive slack on every stage-A endpoint. In A2 the
slice's pin step, which gives each interface only a span of its edge,
let the IO placer move 637 of the 650 signal pins by up to 34.8 um from
release 1.2's positions, and the scan stitch moved the scan ports under
its chain ends. A3's pin step places every pin from flow/slice_pins.txt,
and its check_placed line reads:

.. code-block:: text

   pass  every port at the slice's position (650 in the table, 650 ports, 0 off)
   pass  chain heads and tails within 106 um of their ports (longest 71.1 um)
   pass  every flop within 20.0 um of a spare group (farthest 15.4 um, u_cipher.meta_data\[279\]$_DFFE_PP_); spares 101.6 um2, 0.97% of cell area

The same check failed on A2's placement (637 off) and passed on release
1.2's final database (0 off). A3's worst paths at placement run from
``u_ingress.packet_active_q`` to the data skid buffer's enables, as in
R17. The placed picture is runs/a3_placed.png.

4  Clock tree and global routing
================================

A2's tree step used release 1.3's rules. Global routing had no overflow
on any layer (M2 at 33.2% of its resources, 651,012 um of wire against
791,676 um in R17), and the repair after it ended at +1.14 ps, against
+2.45 ps at the same step of R17.

In A3 the tree step split the root net of engine 0's gated tree, which put
the gate's output on two loads far apart, 92.0 ps of slew at SS on wires
estimated from placement. That is the net on which R17 read 70.9 and 70.3
ps at SS after routing. The new gate step gave the gate the next stronger
cell until its loads were under the split's target or the list ended:

.. code-block:: text

   Clock tree: u_cipher.g_engine\[0\].u_gate.u_icg to ICGx3_ASAP7_75t_L, 92.0 to 64.4 ps at the slow corner
   Clock tree: u_cipher.g_engine\[0\].u_gate.u_icg to ICGx4_ASAP7_75t_L, 64.4 to 50.9 ps at the slow corner
   Clock tree: u_cipher.g_engine\[0\].u_gate.u_icg to ICGx5_ASAP7_75t_L, 50.9 to 44.0 ps at the slow corner

The hold repair of the tree step inserted 1,299 buffers (R17: 1,481).
After the tree step the cells and taps took 10,996.1 um2: flops 4,440.7,
logic 5,497.2, repair 288.5, tree 415.3, hold 94.7, scan 17.1, spares
101.6 and taps 138.8.

Global routing of A3 had no overflow on any layer (M2 at 33.9% of its
resources, 660,551 um of wire), the setup repair after it ended at +5.99
ps, and the hold repair of that step added 236 buffers. A3's global route
was copied into a clone of b1a1137 and continued there as run A4 (``make
signoff FLOW_CORES=10``), so that the working tree could change beside it.

5  Earlier releases at their commits
====================================

Releases 1.2 and 1.3 are rebuilt from their own commits, since the head no
longer holds their sources. Fresh clones of 324ee11 and aa8d3a1 were built
through the floorplan (``make floorplan`` and ``make e3-floorplan``, two
threads each) beside A4, and their databases compared with those of the
release runs, as the following table gives (MD5, first 12 digits).

===========================  ============  ============  ============  ============
Database                     324ee11       R16           aa8d3a1       R17
===========================  ============  ============  ============  ============
1_2_yosys.v                  abfed63c239a  abfed63c239a  89a3a560e8fa  70629d96876e
2_floorplan.odb              7a417dec725c  7a417dec725c  b8c33ac71a69  b8c33ac71a69
===========================  ============  ============  ============  ============

The netlist of aa8d3a1 differs from R17's only in the source paths of its
``src`` attributes (``../rb13_build/e3/rtl`` against ``build/e3/rtl``),
because the build folder of this clone is a link, and its floorplan
database is identical. The later stages were not rebuilt here. R16 and R17
themselves were full rebuilds from fresh clones of these commits.

6  A4: detailed routing, hold ECO and sign-off
==============================================

A4 was ``make signoff FLOW_CORES=10`` in a clone of b1a1137 whose build
folder held A3's databases through global routing. It ran from 22:37 to
00:34 UTC (1 h 57 min). The stage databases have the hashes that the
release run R18 rebuilt from an empty build folder (R18 run record).

- Detailed routing: 37 min 37 s at ten threads, 29.7 GB at the peak, 0
  violations after the last iteration.
- Hold ECO (flow/eco.tcl): 3 nets over 272 ps split, 400 hold endpoints,
  395 buffers added, no cell resized, 3,220 nets routed again (81 of them
  under the DRT-1231 rule), 0 route violations; setup +2.6 to +36.8 ps
  and hold -3.0 to +7.1 ps over the slow and fast corners. The stage took
  30 min, of which the router 24.2 min (R17's router: 27.9 min), since it
  still passes over the whole die. The base route's router took 34.3
  min.
- Sign-off on signoff/oeiras_xsf_e3.toml: 28 groups passed, among them
  the goals (10 of 10: die 39,976 um2, cell area 10,908 um2 within 10,530
  to 11,099, hold +7.2 ps at FF), slack (108 of 108), ir, drc, lvs,
  equiv, rtl, bench, gatesim, coverage and mutants. rebuilt and record
  failed, as they had to: the committed views and recorded figures were
  still release 1.3's. The lock check did not apply, since that clone
  held no copy of the locked limits beside it.
- Figures: setup +36.8 ps at SS in func, bist and jtag (R17: +4.6 ps);
  hold +7.2 ps at FF, +14.6 ps at TT and +18.2 ps at SS; power 99.6 mW
  (R17: 108.0 mW); static IR drop 1.13% (7.9 mV, at
  ``u_data_stage.u_bank0_hi``) on VDD and 1.09% (7.65 mV) on VSS; wire
  length 533,620 um (R17: 631,292 um); 72,723 cells after synthesis and
  75,859 placed (R17: 89,304 and 89,834).
- check_placed at the final stage: utilization 56.5% (cells and taps
  11,047 um2, SRAMs 10,438 um2), SLVT 10.2% of 75,859 cells, 650 ports at
  the slice's positions, spares 101.6 um2 with every flop within 15.5 um.
- Clock reports: 0 of 13,418 tree pins over 60 ps at any corner; the
  worst read 53.2 ps at SS (``clkbuf_0_tck/A``), 43.6 ps at TT and 43.4
  ps at FF.
- Two own scripts failed, both on the new pin and gate steps and not on
  the design: the LEF check of ``make handoff`` still read the pin sides
  from the slice's former constraint script, and the scan shift
  simulation had no model of ICGx5. Commit 66ce246 reads the sides from
  flow/slice_pins.txt and models ICGx3 to ICGx5 by the ICGx2 model; both
  then passed on A4's database (604 shift cycles through 24 chains). The
  other own scripts passed: four-state run, check_placed, pin-check,
  hand-off SDC check, hold classes (1.29% of cell area), flat-top and
  the formal proofs.

The LEF check was run once on a copy of A4's LEF with the rectangle of
``s_data_tuser[23]`` moved from x = 0 to x = 0.5 um, and failed (exit
status 1):

.. code-block:: text

   FAIL  pin s_data_tuser[23] at 0.5 50.592 0.584 50.616 is off the left edge
   handoff_views: /tmp/bad.lef: 650 signal pins, 63 supply shapes, obstructions on M1 M2 M3 M4 M5 M6 M7, 1 faults

The final database sorts into classes as the following table gives,
against R17 (scripts/area_classes.tcl, um2).

=================================  ========  ========  ========
Class                              R17       A4        Change
=================================  ========  ========  ========
Scan flops                         4,440.7   4,440.7   0
Combinational logic                6,793.6   5,497.2   -1,296.4
Repair buffers and inverters       406.0     293.1     -112.9
Clock tree                         443.6     415.3     -28.3
Hold buffers                       162.9     140.5     -22.4
Scan buffers, lockups, latches     19.3      19.4      +0.1
Spare groups                       116.8     101.6     -15.2
Tap cells                          148.3     138.8     -9.5
Total                              12,531.3  11,046.6  -1,484.7
=================================  ========  ========  ========

The cells shrink by 11.8%, against the 10.3% that the outline needs, and
the logic class gives 87% of it. A4's database was drawn by ``make
layout-png`` as runs/r18_routed.png, since R18 rebuilt it with the same
hash.
