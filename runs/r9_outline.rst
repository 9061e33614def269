.. ----------------------------------------------------------------------------
.. r9_outline.rst    Third full pass on the locked outline
.. ----------------------------------------------------------------------------

###############################
R9: Locked Outline, Chains, Tree
###############################

R9 rebuilt the slice on the outline that the specification's goals lock
(die at most 40,000 um2, aspect 1.19 to 1.21): a die of 219.024 x 182.520
um (39,976 um2, aspect 1.200), with the RTL change of commit e442da3 (scan
mode handshake mask, runs/rtl_freeze.rst). Synthesis to placement ran at
commit 3638901 and the clock tree onward at commit 1667801, at eight
threads (placement at six). It also changed the scan stitch, the lockup
latches and the clock-tree hook, each decided by the tries below.

Outline and chains
==================

The narrowed final window of check_placed (55.5% to 57%) was first run on
the routed database of R2, whose die is R6's:

.. code-block:: text

   FAIL  die is DIE_AREA (0 0 219.024 182.520)
   FAIL  final utilization 54.3% within 55.5% to 57% (cells 11115 um2, SRAMs 10438 um2)

On the new die the placement check passed at 54.1% placed. The chains are
now vertical strips with their scan pins moved under their ends. R6's
chains were horizontal bands, and the northern bands' heads lay up to the
core height from their pins. R9's placed chain ends lie 8.5 to 99.8 um
from their pins, most within 60 um. The one over 60 um per end (chain 20,
94 and 100 um) is the strip over the east bank's wrapper logic, which has
no flop below 94 um.

Clock tree
==========

The tree step was run seven times. The following table gives what each try
changed and what it showed (SS, estimated wires, after the hook).

=====  ==========================================  =========  ============  ==========
Try    Change                                      Hold       Port regs,    Lockups
                                                   buffers    worst ps
=====  ==========================================  =========  ============  ==========
a      lockups from the built tree; port window    \-         59.9 (398     \-
       15 ps, reach 40 um                                     moved)
b      parasitics updated after the lockups;       4,000,     104.9 (90     413
       window 20 ps, reach 25 um; second gate      stopped    moved)
       pass                                        at -123 ps
c      gated flops in one run each; chain index    3,669      50.7 (197     61
       reset per chain; gate offset corrected                 moved)
d      windows back to R6's (30 ps, 40 um); one    \-         44.4 (156     133
       gate pass; lockups by edge                             moved)
e      RTL change; no repeaters in the builder's   1,310      8.5 (none     89
       nets; macro buffer halfway to its tap                  moved)
f      trunk of repeaters; macro branches of       1,144      13.0          76
       repeaters every 40 um
g      macro branches every 60 um                  1,123      13.0          76
=====  ==========================================  =========  ============  ==========

Try a stopped on ``EST-0104 inconsistent parasitics state``, because the
lockups were created after the parasitics had been estimated. In try b the
lockup pass carried the last flop of one chain over to the first of the
next, and so put a lockup at the head of 23 chains, one of which the hold
repair could not mend:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4000 hold buffers.
       final |       0 |    4000 |            0 |    +1.4% | -123.186 | -123.186 | scan_lockup_256/D

The tighter port windows of tries a to c moved more registers, and the
long leaf wires they added left the worst one further out, so try d went
back to R6's windows. Try d's database routed globally with no overflow
(copy of the flow, R9 GRT test):

.. code-block:: text

   Total          4735693        953491           20.13%             0 /  0 /  0

The skew of try d was 173.7 ps at SS (clock report), against 45.5 ps on
the builder's tree before the hook. Repair of the builder's tree alone
showed the cause, the repeaters that the hook's ``repair_clock_nets
-max_wire_length 40`` put into the upper levels of the H-tree:

==========================================  ==========  ==========  =============
Builder's tree, then                        Skew SS     Skew TT     Pins over 60
                                                                    ps at TT
==========================================  ==========  ==========  =============
nothing                                     45.5 ps     46.3 ps     2 (root net)
repair_clock_nets -max_wire_length 80       85.1 ps     73.7 ps     0
repair_clock_nets -max_wire_length 40       164.6 ps    123.4 ps    \-
==========================================  ==========  ==========  =============

From try e the hook leaves the builder's nets as built. The two pins over
the slew limit were the roots of the register and gate trees, which the
builder had hung on the clk port net, 100 um unbuffered. Try f gives that
net a trunk of repeaters 40 um apart, which delays both roots alike. With
its buffer halfway to the tap, a macro's clock pin saw up to 163 ps of slew
at TT in try e, so from try f each macro branch is a chain of repeaters
from a repeater at the tap to the macro's own buffer beside its pin. At 40
um spacing the egress metadata macro led its registers by only 52.9 ps at
FF, under the 55 ps it needs, and try g spaces them 60 um apart.

Try g gave the following clock report (flow/report_clocks.tcl on the tree
step's database, estimated wires):

.. code-block:: text

   clk        11206      301.8      347.4      377.6       30.3      (slow)
   Launch after capture on the 94 worst setup paths between clk registers, the worst:
       13.5 ps  slack    50.3 ps  u_meta_stage.head_q[2]$_SDFFE_PP0P_/QN -> u_ingress.data_entry0_q[121]$_DFFE_PP_/D
   clk        11206      229.8      263.1      298.2       35.1      (typical)
   Clock tree pins 12498, 0 over 60 ps of slew, the worst:
       57.4 ps  clkbuf_leaf_7_u_cipher.g_engine\[1\].engine_clk/A
   clk        11206      188.4      215.4      252.3       37.0      (fast)
   macro leads at FF 64.1 to 102.0 ps

The gated groups lie within 6 ps of the ungated mean at SS (R6: 377 to 434
against 393 ps), and the tree step took 1,123 hold buffers (R6: 4,028).
The lockup pass found the top-level branches
``clk/clkbuf_regs_0_clk``, ``clk/delaybuf_4_clk`` and eight of tck, added
76 lockups and moved two synchronizer first stages to links between flops
of their own branch. check_placed then followed every chain through the
netlist:

.. code-block:: text

   pass  chain definition matches the netlist link by link (0 broken)
   pass  every link across clocks or top-level branches passes a lockup (78 crossings, 0 without)

The lockup check was seen to fail once. On a copy of try g's database with
the lockup ``scan_lockup_1`` taken out (its capturing flop fed straight
from its launching one, and its line dropped from the chain definition)
it read:

.. code-block:: text

   pass  chain definition matches the netlist link by link (0 broken)
   FAIL  every link across clocks or top-level branches passes a lockup (78 crossings, 1 without) {u_tap.state\[14\]$_DFF_PN0_ -> u_tap.state\[12\]$_DFF_PN0_}

Global route
============

Global routing of try g had no overflow and left setup at +1.3 ps after
repair. The final run (below) read as follows, with no setup miss to
repair:

.. code-block:: text

   Total          4738240        938125           19.80%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 222 hold buffers.
       final |       0 |     222 |            0 |    +0.1% |   4.004 |   0.000 | u_data_stage.u_bank0_hi.macro_wdata[49]$_DFFE_PP_/SI

Detailed route
==============

The first detailed route (R9b, from the tree step of try g) stopped at 20%
of its first iteration:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_meta_stage.u_ram.macro_rdata\[101\] in worker of routeBox ( 31920 135660 ) ( 35910 139650 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_key_table.u_k2.macro_rdata\[114\] in worker of routeBox ( 119700 135660 ) ( 123690 139650 ).

Only the pins of the north metadata macro and of K2 were affected. The
flow snaps the core to whole rows, so with the core top at 180.360 um and
then 180.336 um the core became 659 rows high, its top 180.090 um, and the
north row, flush with it at y = 133.290 um, had its M4 pins off the M4
tracks (R6's north row sat at 136.800 um, on them). Those two macros also
had a pair of M5 straps within 0.3 um of their pin edge, K2's touching it.
The core is now 656 rows high (top 179.280 um, on the M4 grid) and the M5
straps are offset so that every pair keeps 0.35 um from every SRAM pin
edge. The run from floorplan to GDS then took 71 minutes at ten threads,
49 of them in detailed routing (31 GB):

.. code-block:: text

   Number of violations = 31054, 3765, 2966, 136, 1, 1, 0


Sign-off of the base variant
============================

``signoff run signoff/oeiras_xsf.toml -D variant=base`` on the base
variant's final database (commit 4828831, pending rows of R6 still in
place) read:

.. code-block:: text

   PASS  placement, size, structure, design, grid, equiv, bench, coverage,
         lvs, parasitics, corners, crossings, macros, power, gatesim, drc,
         ir, exceptions, constrained, clocks, sdc, routing, mutants
   FAIL  electrical   nothing fails under the pending row oeiras_xsf:electrical: remove the row
   FAIL  slack        nothing fails under the pending row oeiras_xsf:slack: remove the row
   FAIL  goals        nothing fails under the pending row oeiras_xsf:goals:die_area_um2: remove the row
   FAIL  rtl          3 of 6 items passed
         fail outputs: 16 of 297 outputs differ from the RTL: m_data_tkeep[0], ...
         fail registers: 5840 of 11252 registers' next states differ from the RTL
         fail macros: 30 of 1510 macro inputs differ from the RTL: u_data_stage.u_bank2_hi.u_macro/addr_in[0], ...
   FAIL  record       core_area_um2: 38028, recorded as 39661; die_area_um2: 39976, recorded as 41408

R6's three open rows are closed: setup is met in every mode and corner
(worst +21.3 ps, func at SS), hold too (worst +0.3 ps, func at FF, a scan
path inside the bank 0 wrapper, and +20.2 ps at SS), no pin is over the
slew limit (worst 308 ps of 320 at SS), and the die meets both outline
goals. The rows were taken out. The scan_in hold miss of R6 (-11.6 ps at
SS on a 180 um wire from scan_in[3] to a head in the north-west corner) is
gone with the heads beside their pins: the estimate's error grows with the
wire, and a short wire leaves little for routing to take back. The stream
inputs' hold at FF is met, with the port registers within 15.2 ps of their
mean (R6: 22.6 ps) and hold repaired to 4 ps past zero. The five slew
misses of R6 (worst place9792/A, 344 ps) were placement buffers whose
routed wires came out longer than the estimate; R6's database is gone, so
their nets are not named here, and with a 20% slew and capacitance margin
in repair_design none is left. IR drop is 1.13% on VDD (7.9 mV) at 98.9 mW,
port skew 15.2 ps at SS.

The rtl check is new in R9's failures. Its points list shows one register
that differs (m_data_tkeep) and three undecided, with the rest unmatched
behind them, while equiv passes and gatesim runs every bench run on both
netlists. It stays open in signoff/pending.

With those rows taken out and the rtl row listed, ``signoff run
signoff/oeiras_xsf.toml -D variant=base --record`` at commit 79609d6 on
the same database wrote runs/signoff.csv and ended:

.. code-block:: text

   SIGNOFF OPEN oeiras_xsf (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own scripts
===========

On the same database:

.. code-block:: text

   pass  final utilization 55.8% within 55.5% to 57% (cells 10797 um2, SRAMs 10438 um2)
   pass  SLVT share 3.2% of 75731 cells, at most 25%
   pass  chain heads and tails within 106 um of their ports (longest 75.3 um)
   pass  every link across clocks or top-level branches passes a lockup (82 crossings, 0 without)
   check_placed: all passed, 11279 scan flops
   total                  104.8     0.98     8.0%  pass     (hold classes: macro 0, port 0.37, scan 0.22, other 0.39%)
   SCAN SHIFT PASS: 24 chains, 11279 flops, 1004 shift cycles
   clk        11206      287.8      331.4      365.9       34.5      (slow, extracted)
       10.0 ps  launch after capture, worst of the worst setup paths
   CLOCK REPORT PASS at the slow, fast and typical corners

The macro leads are 62.7 to 102.2 ps at FF and 87.6 to 146.8 ps at SS,
and the clock pins reach at most 55.7 ps of slew at TT.

=============================  ===============  ===============
Figure                         R6               R9
=============================  ===============  ===============
Die                            41,408 um2       39,976 um2
Routed utilization             54.1%            55.8%
Setup, worst (SS)              +13.9 ps         +21.3 ps
Hold, worst                    -11.6 ps (SS)    +0.3 ps (FF)
Pins over the slew limit       5                0
Clock skew (SS)                124 ps           34.5 ps
Port-register spread (SS)      22.6 ps          15.2 ps
Hold buffers, % of cell area   3.05             0.98
IR drop, VDD                   1.33%            1.13%
Detailed route                 72 min (8 thr.)  49 min (10 thr.)
=============================  ===============  ===============

ECO
===

The ECO stage (``make eco``) was rebuilt after the cause of R7's failures
was found (runs/r7_eco.rst): the routed wires are extracted in a session of
their own, and the ECO session reads that SPEF, applies the flow's
dont-use list, repairs setup and then hold with a 10 ps margin against the
flow SDC at both corners, holds unchanged cells LOCKED in legalization,
destroys the wires of the nets whose cells or pins changed, ends the
incremental global route and routes with the flow's arguments. On the
stand-in design the recipes compared as follows (4 threads).

==========================================  ======  ===================  ======
Recipe                                      Nets    Violations by        Result
                                                    iteration
==========================================  ======  ===================  ======
R7's script, extraction in session          254     284,252              crash
No edit, extraction in session              0       285,573              crash
No edit, no extraction                      0       6, 6, 6, 0           clean
R7's try 1 (all cells free), SPEF from      541     1041, 45, 28, 0      clean
another session
Chosen: LOCKED, incremental global route,   257     69, 8, 7, 0          clean
flow's arguments
Every signal wire destroyed, guides kept    10,125  5245, 718, 690,      clean,
                                                    12, 0                16 min
==========================================  ======  ===================  ======

The first ECO on R9's routed database repaired 829 hold endpoints with 707
buffers and rerouted 1,413 nets, then stopped early in its first
iteration on a pin that had lost its access point beside a new buffer:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cipher.g_engine\[1\].u_engine.state_b\[102\]$_DFF_P_/SE does not have access point

It was also killed for memory, because the sign-off command ran beside it
(the ECO's routing alone peaks near 30 GB). The stage now also reroutes
every net of an unchanged cell that sits within two sites of a new or
changed one in its row (557 cells, 2,793 nets in all).

The second ECO on R9's database added the same 707 buffers, and its
routing went further but stopped in the third iteration on another pin
without access point:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6959.
   [INFO DRT-0199]   Number of violations = 441.
       Completing 30% with 370 violations.
   [ERROR DRT-1231] Pin u_cipher.u_tweak.slot_base\[20\]$_DFFE_PP_/SI does not have access point

So the ECO stage is not yet usable on the slice, and ``make signoff`` signs
off the base variant, which R9 shows to need no ECO for timing. Two ways
remain and were not tried in this run: rerouting the net of each pin that
the router reports without access and routing again, and the stand-in's
clean fallback of destroying every signal wire with the guides kept, a
full detailed route (49 minutes on R9).
