.. ----------------------------------------------------------------------------
.. integration.rst    Integration of the slice as a hard macro
.. ----------------------------------------------------------------------------

###############################
Oeiras-XSF Integration Notes
###############################

Oeiras-XSF (macro ``oeiras_xsf``) is one slice of the host-write path of a
storage DPU, an XTS-AES-256 sector framer with ten SRAM macros, full scan
and an IEEE 1149.1 TAP. The DPU top places eight copies of it as a hard
macro. This document gives what the top needs to place, connect, clock,
power and test the macro. The behaviour at the ports is specified in the
Oeiras-XSF Interface and the design in the Oeiras-XSF Specification.

Every figure below names the run that made it. They come from run R13 (run
record "R13: Tree Slew, ECO Slew and tck Hold, Release 1.1"), the ECO
variant's final database at commit 2c05562 and its sign-off, which is the
layout of release 1.1. Figures computed from R13's are marked as derived.
The sign-off within R13's make signoff read SIGNOFF FAIL, with only the
rebuilt check failed, because the three Liberty models and the scan chain
definition committed at 2c05562 were R12's. Those four views were then
committed from R13's build (commit 74a1234, release 1.1), and the release
run of the sign-off command on the same build read SIGNOFF PASS. The
project's own checks of the final database (flat timing, clock reports,
scan shift, four-state run, placement and hold classes) passed.
The views of section 8 are built from the final database. Figures that
rest on the typical-only SRAM views are marked as estimates (section 9).
Section 10 gives what revision 1 (release 1.2) changes for the top, with
figures of run R15h, whose databases and views the release run of 1.2, R16,
rebuilt unchanged.

The macro is summarized in the following table.

================================  ============================================  =====
Figure                            Value                                         Run
================================  ============================================  =====
Macro size                        219.024 x 182.520 um (39,976 um2)             R13
Core                              214.704 x 177.120 um, origin at (2.160,       R13
                                  2.160) um
Contents                          77,085 placed cells and ten SRAM macros       R13
Signal routing inside             M2 to M7                                      R13
Supply                            VDD and VSS on the M8 and M9 mesh, one        R13
                                  domain
Worst setup slack                 +14.2 ps (func, SS)                           R13
Worst hold slack                  +7.8 ps (FF)                                  R13
Power at workload                 99.0 mW at TT (estimate)                      R13
================================  ============================================  =====

The LEF abstract obstructs M1 to M7 over the core and gives VDD and VSS
as pins on the M8 and M9 mesh, so the top crosses the slice with power
only (section 8).


=========================================
1  Pins
=========================================

1.1  Edges
----------

The signal pins lie on three edges, as in the following table. Positions
are in um from the lower left corner of the macro, along the edge.

=====  =====  ====  ===================  =========================================
Edge   Layer  Pins  Span                 Groups, in order along the edge
=====  =====  ====  ===================  =========================================
West   M4     299   y 50.604 to 109.068  s_data_*, rst_n, clk, s_meta_* (south
                                         to north)
East   M4     296   y 52.140 to 122.892  m_data_*, m_meta_* (south to north)
South  M5     55    x 3.180 to 208.524   scan_en, scan pins of chains 0 to 3,
                                         scan_mode and the TAP inputs, scan pins
                                         of chains 3 to 20, tdo, scan pins of
                                         chains 21 to 23 (west to east)
=====  =====  ====  ===================  =========================================

The north edge has no pins. Each pin is a rectangle 0.024 um wide and
0.084 um deep at the die edge, on a track of its layer. The M4 and M5
pitch is 0.048 um, and the pins sit at least 0.096 um apart (two tracks).
The pin placer orders the bits of a group by wire length, not by index, so
the spans of the buses overlap as in the following table (R13). The LEF
abstract of the hand-off gives each bit, and the pin placer and the scan
stitch move the pins in every run.

=================  =====  ====  ======================
Port               Edge   Pins  Span
=================  =====  ====  ======================
s_data_tuser       West   75    y 50.604 to 89.388
s_data_tdata       West   128   y 74.220 to 89.676
s_data_tkeep       West   16    y 75.564 to 88.716
s_data_tlast       West   1     y 75.468
s_data_tready      West   1     y 81.612
s_data_tvalid      West   1     y 82.092
rst_n              West   1     y 90.348
clk                West   1     y 92.172
s_meta_tdata       West   64    y 101.484 to 109.068
s_meta_tready      West   1     y 101.868
s_meta_tvalid      West   1     y 101.964
s_meta_tlast       West   1     y 102.540
s_meta_tkeep       West   8     y 102.924 to 104.748
m_data_tuser       East   74    y 52.140 to 73.836
m_data_tkeep       East   16    y 66.732 to 89.292
m_data_tlast       East   1     y 74.412
m_data_tready      East   1     y 76.620
m_data_tvalid      East   1     y 77.772
m_data_tdata       East   128   y 77.868 to 90.732
m_meta_tkeep       East   8     y 91.788 to 92.652
m_meta_tvalid      East   1     y 92.172
m_meta_tready      East   1     y 92.556
m_meta_tdata       East   64    y 112.524 to 122.892
m_meta_tlast       East   1     y 115.020
scan_en            South  1     x 3.180
scan_mode          South  1     x 35.916
trst_n, tms, tdi,  South  4     x 36.012, 36.108,
tck                             36.204, 36.300
tdo                South  1     x 182.892
scan_in, scan_out  South  48    x 11.532 to 208.524
=================  =====  ====  ======================

1.2  Scan pins
--------------

The scan stitch places each chain's scan_in and scan_out pins on the south
edge below its first and last flop, so the chains run west to east in
index order. The positions and lengths of R13 are given in the following
table.

=====  ============  =============  =====
Chain  scan_in x     scan_out x     Flops
=====  ============  =============  =====
0      11.532        15.132         470
1      17.676        21.084         470
2      26.988        32.892         470
3      34.428        38.412         470
4      43.884        45.324         470
5      48.636        52.956         470
6      54.348        57.996         470
7      64.044        60.012         470
8      64.524        65.916         470
9      71.724        78.156         470
10     85.356        95.436         470
11     97.500        102.588        470
12     105.372       105.708        470
13     107.196       110.364        470
14     111.708       113.532        470
15     117.756       119.148        470
16     126.588       129.084        470
17     137.820       140.028        470
18     145.980       152.700        470
19     155.244       160.332        470
20     171.900       176.172        470
21     183.324       183.708        470
22     189.660       200.124        470
23     205.212       208.524        469
=====  ============  =============  =====


=========================================
2  Clocks
=========================================

2.1  Sources and periods
------------------------

The slice has two clocks, given in the following table. They are
asynchronous to each other in func, bist and jtag. In shift and capture
the tester drives both from one edge, so the top must route the tester
clock to both pins of every slice in those modes.

=====  ==========  ====================================  ================  ==============
Clock  Pin         Source at the top                     func, bist, jtag  shift, capture
=====  ==========  ====================================  ================  ==============
clk    clk, west   DPU core clock, 1.06 GHz              943 ps            10 ns
tck    tck, south  DPU test clock, 50 MHz, asynchronous  20 ns             10 ns
=====  ==========  ====================================  ================  ==============

The constraints define both clocks at their pins with a 50% duty cycle
and no source latency. Each clock pin is timed driven by a
BUFx4_ASAP7_75t_L, so the top drives it at least as strongly. The
uncertainty of 30 ps for setup and 8 ps for hold is all that the slice's
timing leaves for jitter at its pins. The duty cycle of tck matters,
because ``tdo`` and the first flop of chain 7 work on its falling edge.

2.2  Insertion delay
--------------------

The clk tree from the pin to the 11,206 clk registers has the insertion
delays of the following table (R13, clock report of the flow on the final
database, with extracted wires at every corner). The last column is the
sign-off's mean arrival over the registers, taken midway between each
register's early and late arrival. This mean is the reference of the port
budgets (section 3).

======  =====================  ========  ==============  ======  ========
Corner  Wires                  Early ps  Late ps         Spread  Mean ps
                                                         ps
======  =====================  ========  ==============  ======  ========
SS      extracted, final       288.5     332.4 to 366.9  34.5    325.0
TT      extracted, final       221.3     256.3 to 287.3  31.0    252.9
FF      extracted, final       182.5     210.7 to 241.6  30.9    211.6
======  =====================  ========  ==============  ======  ========

The tck tree reaches 73 registers, with a mean arrival of 93.0 ps at SS,
70.8 ps at TT and 58.2 ps at FF (R13 sign-off).

2.3  Skew inside the slice
--------------------------

The slice holds its own tree to the budgets of the following table. The
top does not add these to its own budgets, because the slice's sign-off
times every port path to the register that it reaches.

============================================  ==========  =====================
Figure                                        Budget      R13
============================================  ==========  =====================
Spread of the clk register arrivals           47 ps       34.5 ps (SS)
Launch after capture, worst setup paths       30 ps       5.5 ps (SS)
Port registers from the mean arrival          47 ps       10.1 ps (SS), 11.0 ps
                                                          (TT), 11.6 ps (FF)
Clock pin slew at TT                          60 ps       39.9 ps
SRAM clock lead over its registers at FF      55 ps min   62.8 ps (estimate)
============================================  ==========  =====================


=========================================
3  Port budgets
=========================================

3.1  Budgets by mode
--------------------

The external delays that the slice's constraints allow are given in the
following table, with one column for func, bist and jtag, whose budgets
are the same, and one for shift and capture. Every minimum
delay is 0, every input is driven by a BUFx4_ASAP7_75t_L and every output
loads 4 fF. The derivation of the time left inside is in the Oeiras-XSF
Specification, section 9.5.

==========================  =====  ==========================  ==========================
Ports                       Dir    func, bist, jtag            shift, capture
==========================  =====  ==========================  ==========================
s_data_*, m_data_tready     in     420 ps                      420 ps
m_data_*, s_data_tready     out    470 ps                      470 ps
s_meta_*, m_meta_tready     in     380 ps                      380 ps
m_meta_*, s_meta_tready     out    380 ps                      380 ps
scan_in                     in     377 ps (40%), unused        4 ns (40%)
scan_out                    out    377 ps (40%), unused        4 ns (40%)
scan_en                     in     held at 0                   held at 1 in shift, 4 ns
                                                               in capture
scan_mode                   in     held at 0                   held at 1
tms, tdi                    in     8 ns (40% of tck)           4 ns (40%)
tdo                         out    8 ns (40% of tck)           4 ns (40%)
rst_n                       in     asynchronous, at most 943   direct reset, 4 ns (40%)
                                   ps to its synchronizer
trst_n                      in     asynchronous, at most 2 ns  no effect (scan_mode), at
                                                               most 1 ns
==========================  =====  ==========================  ==========================

3.2  Reference and skew at the boundary
---------------------------------------

The budgets count from the slice's mean clock arrival at its registers,
not from its clk pin. That reference is

    t_S = (arrival at the clk pin) + 325.0 ps at SS, 252.9 ps at TT, 211.6 ps at FF

(R13, section 2.2), and for the TAP ports the tck pin plus 93.0, 70.8 and
58.2 ps. Let t_N be the clock arrival at the flop outside the slice that
launches into a port or captures from it, and d = t_N - t_S. The top's
side of each port path must then meet the conditions of the following
table at every corner, where B is the budget of section 3.1 and the other
terms are the outside flop's and wire's delays. The 30 ps and 8 ps of
uncertainty are already taken inside the slice.

==========  ===========================================  ==================================
Ports       Setup                                        Hold
==========  ===========================================  ==================================
Inputs      d + clock-to-Q + wire <= B                   d + clock-to-Q + wire >= 0
Outputs     wire + setup - d <= B                        wire - hold - d >= 0
==========  ===========================================  ==================================

With d = 0, an input has its whole budget for clock-to-Q and wire, and an
output its whole budget for wire and setup, with nothing to fix for hold.
The top must therefore balance its tree to the slice's clk pin as to a
sink with the mean arrival of section 2.2 behind it (325.0 ps at SS). A
neighbour flop clocked from the net that drives the clk pin has d = -211.6
ps at FF, so its path into the slice needs 211.6 ps of delay for hold, and
a flop that captures from the slice loses 325.0 ps of the output budget at
SS (derived).

Slices have no port path to each other. Where logic of the top serves
several slices, each path meets the table against its own slice's t_S, so
a skew between the clk pins of two slices enters those paths one for one.
The eight copies have the same tree, so pins driven at one time give the
same t_S. Chains of two slices on one scan channel meet at a lockup latch
(section 6.3).

The slice was timed with clk and tck arriving together at its pins in
shift and capture, so the top must balance the two pins of each slice in
those modes. How much skew between them the slice tolerates has not been
measured in a recorded run.

3.3  Hold margin for flat timing
--------------------------------

The slice keeps 6 ps of hold margin at every corner and in every mode, so
that it can be timed flat at the top (Oeiras-XSF Specification, section
9.6). Hold from tck to clk is repaired with 15 ps more, for the wire of
the tck port net that a flat view drops when the slice's SPEF is read
under the instance path. A top that reads the parasitics of the port nets
at the top level needs no margin.

In run R13 the slice in a one-instance top, read with its hand-off netlist
and SPEF under the instance path, gives the hold slack of the following
table against the slice alone (``make flat-top``).

======  =====  ===========  ===========
Corner  Mode   Hold, slice  Hold, flat
======  =====  ===========  ===========
FF      func   +7.8 ps      +5.4 ps
FF      shift  +7.8 ps      +6.8 ps
SS      func   +17.0 ps     +17.0 ps
SS      shift  +26.4 ps     +26.4 ps
======  =====  ===========  ===========

The flat hold stays positive at every corner and mode of the table, and
``make flat-top`` passed.


=========================================
4  Resets
=========================================

Both resets are asynchronous inputs with scan_mode 0. The slice
synchronizes rst_n to clk with two flops and releases trst_n through two
tck flops, so the top can drive either from any domain. With scan_mode 1,
rst_n bypasses its synchronizer and is a clk input (section 3.1). The rules are specified in the Oeiras-XSF
Interface, section 9 (Resets), and in scan mode in section 10 (Scan mode),
and are summarized in the following table.

===========  ==============================  ===================================
Reset        Minimum length                  Release
===========  ==============================  ===================================
rst_n        4 clk cycles low with clk       Ports closed up to the third clk
             running (1 clk edge in scan     edge after release. Two slices
             mode)                           released by one edge can leave
                                             reset one clk cycle apart.
trst_n       10 ns low, with or without      tms must be 1 at the first two
             tck                             tck edges after release
Both         Each as above                   In either order
===========  ==============================  ===================================

``scan_mode`` must change only while the slice is empty and rst_n has been
high for three clk edges, and must rise only while trst_n is high. After
rst_n all slots are unloaded and all formats undefined, so the top sends
configuration packets before traffic (Oeiras-XSF Interface, section 4).


=========================================
5  Power
=========================================

5.1  Bumps and rails
--------------------

The slice has one supply, VDD and VSS. Cell rails run on M1 and M2, straps
on M5 to M7 and a mesh on M8 and M9, which carry power only. The supply
pins of the LEF abstract are the straps of that mesh, 1.8 um wide every
12.5 um for each net on M8 and in buses on M9 under the bump columns of
the following table, in macro coordinates.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Bump pitch                     50 um for each net, in x and y
VSS columns                    x = 13.36, 63.36, 113.36, 163.36, 213.36 um
VDD columns                    x = 38.36, 88.36, 138.36, 188.36 um, 25 um east
                               of the VSS columns
Bump rows                      y = 25, 75, 125, 175 um
Bumps                          16 VDD, 20 VSS
Bus under each column          Four M9 straps of 1.8 um at 4 um pitch, at
                               -6, -2, 2 and 6 um from the column, y 2.151 to
                               179.289 um. The east VSS bus has three.
Bump in the IR analysis        A 14 um pad over the four straps, fed at three
                               rows 5 um apart
=============================  ==============================================

The macro must be placed so that its bus columns lie under bump columns
of the chip. On one chip-wide grid of 50 um for each net, two slices side
by side are therefore a multiple of 50 um apart in x (250 um at the least,
for a 219.024 um macro), and the R13 drop below holds for bump rows at the
y of the table. Mirrored about the y axis, the columns lie at x = 5.664 +
50k (VSS) and 30.664 + 50k (VDD) from the mirrored macro's origin
(derived).

5.2  Current
------------

The power and current of one slice on the workload run are given in the
following table (R13 sign-off, TT at 0.70 V). The currents are derived
from the power at 0.70 V. The SRAM power comes from their typical-only
views, so every figure is an estimate.

=========================================  ===========
Figure                                     Value
=========================================  ===========
Power, total                               99.0 mW
Power of the ten SRAM macros               54.8 mW
Power of the clock network                 16.4 mW
Leakage                                    1.40 mW
Current at workload power                  141 mA
Current at 1.25 times workload power       177 mA
Mean current of one VDD bump at workload   8.8 mA
=========================================  ===========

Eight slices draw 1.13 A at workload power and 1.41 A at 1.25 times it
(derived).
The power in shift, capture and BIST has not been measured in a recorded
run.

5.3  IR drop
------------

The chip's limit for static IR drop is 3% per rail at 1.25 times the power
of sustained encryption, which is the workload run. Static drop scales
with current, so the slice's limit is 2.4% at workload power (Oeiras-XSF
Specification, section 9.4), counted from its bumps to its cell rails. The
shares are given in the following table, in percent of 0.70 V. R13's drop
was computed at the workload's 99.0 mW, with the ten SRAMs counted as in
the Oeiras-XSF Specification, section 9.4. The last two rows are derived
from it, since the drop scales with current.

==================================  =====================  =====================
Figure                              VDD                    VSS
==================================  =====================  =====================
Chip limit at 1.25 times workload   3% (21.0 mV)           3% (21.0 mV)
Slice limit at workload             2.4% (16.8 mV)         2.4% (16.8 mV)
Slice, R13, at workload             1.13% (7.89 mV)        1.07% (7.50 mV)
Slice, R13, at 1.25 times workload  1.41% (9.86 mV)        1.34% (9.38 mV)
Left to bumps, package and chip     1.59% (11.1 mV)        1.66% (11.6 mV)
grid at 1.25 times workload
==================================  =====================  =====================

The slice's limit equals the whole of the chip's budget, so the
specification leaves none of it to the levels above the slice. The last
row is what R13's drop leaves, and holds only while the slice stays at
that drop. The drops of R13 are estimates, and static only.


=========================================
6  Scan
=========================================

6.1  Channels and clocks
------------------------

The slice has 24 scan chains, one for each scan channel that the DPU top
gives it, on scan_in[i] and scan_out[i]. R13 has 23 chains of 470 flops
and one of 469 (11,279 flops). The settings of the two test modes are
given in the following table.

===========  ===================================  ===================================
Signal       shift                                capture
===========  ===================================  ===================================
clk, tck     10 ns, from one tester edge          10 ns, from one tester edge
scan_mode    1                                    1
scan_en      1                                    Free, with an input budget of 4 ns
rst_n        Direct reset, input budget of 4 ns   Direct reset, input budget of 4 ns
===========  ===================================  ===================================

In R13 shift met setup by +613.3 ps and capture by +295.4 ps at SS, hold
was met in every mode (worst +7.8 ps, at FF), and the scan shift
simulation of the final netlist passed through every chain.

6.2  Chain ends
---------------

The chains are built of SDFH flops, which have only a QN output, so a
chain inverts at every flop. The chain definition gives the parity of each
element and whether each chain inverts as a whole (only chain 23 does in
R13). The first and last elements of the chains are given in the following
table (R13 chain definition).

==============  ==================================  ===========================
Chains          First element                       Last element
==============  ==================================  ===========================
0 to 6, 8 to    Rising-edge flop on clk             Rising-edge flop on clk
23
7               u_tap.tdo, falling-edge flop on     Rising-edge flop on clk
                tck
==============  ==================================  ===========================

The clk flops at the chain ends lie on the top-level branch
clk/clkbuf_regs_0_clk of the slice's tree, except both ends of chain 16,
which lie on clk/delaybuf_4_clk. No chain begins or ends at a lockup
latch. The lockups inside are 50 DLLx1 latches, one at every link that
changes clock or top-level branch.

6.3  Lockups at the boundary
----------------------------

The tree of each slice counts as a top-level branch of its own, so a link
between two slices, or between a slice and scan logic of the top, crosses
a branch. The top places lockup latches at those links as in the
following table, clocked with the launching flop. A link from a falling
edge to a rising edge, or from a rising edge to a falling one, is half a
period long already and takes no latch, because a latch there would add a
shift stage.

=====================================================  =================================
Link at the boundary                                   Lockup at the top
=====================================================  =================================
Rising-edge flop outside to scan_in[i], i not 7        DLLx1 behind the outside flop
Falling-edge flop outside to scan_in[i], i not 7       None
Rising-edge flop outside to scan_in[7]                 None
Falling-edge flop outside to scan_in[7]                DHLx1 behind the outside flop
scan_out[i] to a rising-edge flop outside              DLLx1 behind scan_out[i], clocked
                                                       from the net of the slice's clk pin
scan_out[i] to a falling-edge flop outside             None
=====================================================  =================================

A link without a latch is timed in shift mode at FF with the reference of
section 3.2.


=========================================
7  Memory BIST
=========================================

Each slice has its own TAP, which runs March C- on all ten SRAM macros in
parallel at clk. The TAP instructions, the MBIST registers and the run
sequence are specified in the Oeiras-XSF Interface, sections 7 (TAP) and
8 (Memory BIST), and the register map is delivered as
handoff/oeiras_xsf_tap.json. In short, a BIST run takes these steps:

1. Release trst_n as in section 4, with clk running at its functional
   period.
2. Write the run bit through MBIST_CTRL. The slice clears done and the pass
   bits, closes its inputs at the next packet boundary and drains through
   both outputs, so the sink must keep taking them.
3. Poll MBIST_STATUS until done reads 1, and read the ten pass bits, which
   are those of this run.
4. Clear the run bit. Traffic resumes with all slots unloaded and all
   formats undefined, and the SRAM contents undefined, so the keys are
   loaded again by configuration packets.

The TAP has no boundary-scan register. ``tdo`` has no enable and is driven
0 outside Shift-IR and Shift-DR, so the TAPs of the eight slices are
chained or selected by the top, never wired together. The manufacturer
field of IDCODE is a placeholder to be assigned at integration. BIST
through the TAP passed in the simulation of R13's final netlist.


=========================================
8  Views
=========================================

``make handoff`` builds the views of the following table from the final
database into build/flow/handoff/. The LEF abstract, the Liberty models,
the SDC files, the scan chain definition and the TAP register map are
also committed under handoff/, and sign-off holds each of them equal to
the one just rebuilt. The GDS, the netlists and the SPEF files are built
only under build/flow/handoff/ and are never committed.

=========================  ==========================  =====================  =========
View                       File                        Corners or modes       Committed
=========================  ==========================  =====================  =========
GDS with fill              oeiras_xsf.gds              \-                     No
Netlist                    oeiras_xsf.v                \-                     No
Netlist with power pins    oeiras_xsf_pg.v             \-                     No
SPEF                       oeiras_xsf_<corner>.spef    SS, TT, FF             No
LEF abstract               oeiras_xsf.lef              \-                     Yes
Liberty model              oeiras_xsf_<corner>.lib     SS, TT, FF             Yes
Constraints                oeiras_xsf_<mode>.sdc       func, bist, shift,     Yes
                                                       capture, jtag
Scan chain definition      oeiras_xsf_scan_chains.txt  shift, capture         Yes
TAP register map           oeiras_xsf_tap.json         \-                     Yes
=========================  ==========================  =====================  =========

The views have these properties:

* The GDS is that of the flow's final stage, with filler cells and metal
  fill. The ten SRAM cells are empty in it, since the kit ships no layout
  for them.
* ASAP7 has one set of extraction rules, so the three SPEF files carry the
  same parasitics (R13: 94.68 pF of wire at every corner).
* The LEF abstract has the size of the die. Each signal pin lies on its
  edge and layer as in section 1 (M4 on the west and east edges, M5 on the
  south edge). M1 to M7 are obstructed over the core, and VDD and VSS are
  pins on the M8 and M9 mesh (section 5.1).
* The Liberty models are timing models of func mode, written with the
  clocks propagated, so their arcs include the insertion delay of section
  2.2 and the sign-off derates. They must be used with propagated clocks.
  The clock-to-output arcs give the latest output change only, not the
  earliest that a hold check at the top needs. The SRAM figures rest on a
  typical-only view of the macros, so the models are estimates at every
  corner. Shift, capture, bist and jtag are timed at the top from the
  netlist, the SPEF and their SDC files.
* The five SDC files are written by scripts/handoff_sdc.py from the
  flow's constraints of each mode, as flat files. Their port budgets count
  from the clock at the pin, whereas sign-off counts them from t_S
  (section 3.2), so the two differ by the insertion delay of section 2.2.
* The scan chain definition is written by scripts/chain_definition.py from
  the final database and its chain file, and the scan shift simulation of
  ``make signoff`` reads it. It gives each chain's pins, length, inversion and
  lockups, and each flop and lockup with its clock, edge or phase,
  top-level branch and polarity.
* The TAP register map is written by doc/tap_map.py, which also writes the
  TAP tables of the Oeiras-XSF Interface, sections 7 and 8, so the two
  agree.

8.1  Port timing of the models
------------------------------

The port arcs of the oeiras_xsf Liberty models are compared in the following
table with the slice's own sign-off timing in func mode, on the same database
and corner of run R13 (OpenSTA, extracted parasitics, the constraints that sign-off
reads). Times are in ps. Budget is the external delay of section 3.1, and
the typical corner is left out here. Arc is the worst port's setup or hold constraint, or its
clock-to-output delay at 4 fF. Liberty is the slack that the model gives with
that budget, counted as in sign-off from the clock arrival at the register
nearest the mean (late for setup, early for hold), with an uncertainty of 30
ps for setup and 8 ps for hold. Block is the worst sign-off slack in the
group, and Diff the largest difference of the two (Liberty less Block) over
the group's ports, which the check holds within 5 ps.

========  ===  =======  =====  ======  ================  =====  =======  =======  ====
Ports     Dir  Corner   Check  Budget  Worst port        Arc    Liberty  Block    Diff
========  ===  =======  =====  ======  ================  =====  =======  =======  ====
s_data    in   slow     setup  420.0   s_data_tvalid     135.7  16.2     14.2     +2.1
s_data    in   slow     hold   0.0     s_data_tdata[77]  246.5  38.4     36.3     +2.1
s_meta    in   slow     setup  380.0   m_meta_tready     109.8  82.1     80.1     +2.1
s_meta    in   slow     hold   0.0     s_meta_tdata[60]  244.5  40.3     38.3     +2.1
m_data    out  slow     setup  470.0   m_data_tvalid     635.5  148.5    148.0    +1.2
m_data    out  slow     hold   0.0     m_data_tuser[50]                  90.4
m_meta    out  slow     setup  380.0   m_meta_tvalid     644.2  229.9    229.3    +1.0
m_meta    out  slow     hold   0.0     m_meta_tdata[44]                  90.3
scan in   in   slow     setup  377.2   scan_in[19]       -68.1  262.9    260.8    +2.1
scan in   in   slow     hold   0.0     scan_in[16]       191.2  93.6     91.6     +2.1
scan out  out  slow     setup  377.2   scan_out[12]      545.8  331.0    330.2    +1.2
scan out  out  slow     hold   0.0     scan_out[18]                      95.5
TAP in    in   slow     setup  8000.0  tdi               134.4  11757.6  11755.1  +2.5
TAP in    in   slow     hold   0.0     tms               2.4    55.5     52.8     +2.7
TAP out   out  slow     setup  8000.0  tdo               373.7  1674.3   1675.1   -0.8
TAP out   out  slow     hold   0.0     tdo                               10251.2
s_data    in   fast     setup  420.0   s_data_tvalid     71.5   199.3    198.5    +0.9
s_data    in   fast     hold   0.0     s_data_tdata[39]  174.4  10.6     9.7      +0.9
s_meta    in   fast     setup  380.0   m_meta_tready     48.7   262.2    261.3    +0.9
s_meta    in   fast     hold   0.0     s_meta_tdata[60]  174.9  10.1     9.2      +0.9
m_data    out  fast     setup  470.0   m_data_tvalid     380.4  284.7    284.2    +0.9
m_data    out  fast     hold   0.0     m_data_tuser[50]                  43.3
m_meta    out  fast     setup  380.0   m_meta_tvalid     384.7  370.4    369.9    +0.9
m_meta    out  fast     hold   0.0     m_meta_tdata[44]                  43.0
scan in   in   fast     setup  377.2   scan_in[10]       -75.5  389.2    388.3    +0.9
scan in   in   fast     hold   0.0     scan_in[13]       143.5  41.5     40.6     +0.9
scan out  out  fast     setup  377.2   scan_out[12]      329.9  428.0    427.4    +1.0
scan out  out  fast     hold   0.0     scan_out[18]                      47.7
TAP in    in   fast     setup  8000.0  tdi               64.8   11851.0  11849.9  +1.1
TAP in    in   fast     hold   0.0     tms               16.8   21.2     20.3     +0.9
TAP out   out  fast     setup  8000.0  tdo               208.2  1815.9   1815.1   +0.9
TAP out   out  fast     hold   0.0     tdo                               10125.2
========  ===  =======  =====  ======  ================  =====  =======  =======  ====

The models give the latest clock-to-output delay only, so output hold has the
block's own slack alone. Ports without an arc are held constant or blocked by
the case analysis of func mode, and have no timed path in the block either.
Each arc that write_timing_model wrote is moved to give the block's own slack
under the hand-off SDC (budgets from the clock pin, no output load), because
it leaves out the derates and the wire of an output's own net. Without the
derates, its arcs lay up to 10.4 ps from the block's, and the check holds them
within 20 ps.

The budget references were these registers:

* slow, clk: ``u_cipher.u_expander.last_key[2]$_DFFE_PP_/CLK``, late 341.1 ps, early 292.8 ps
* slow, tck: ``u_tap.state[9]$_DFF_PN0_/CLK``, late 78.0 ps, early 65.9 ps
* fast, clk: ``u_key_table.u_k1.macro_wdata[24]$_DFFE_PP_/CLK``, late 222.1 ps, early 193.0 ps
* fast, tck: ``u_tap.ir_shift[0]$_DFFE_PN1P_/CLK``, late 54.1 ps, early 46.1 ps


=========================================
9  Estimates and missing figures
=========================================

The following R13 figures rest on the typical-only SRAM views and are
estimates:

* power and current (section 5.2), and the IR drop (section 5.3)
* the SRAM clock lead (section 2.3) and the hold and setup of the SRAM
  paths inside the slice
* the Liberty models at every corner and their port arcs (section 8)

The following figures are not available from a recorded run:

* the skew between the clk and tck pins that the slice tolerates in shift
  and capture
* the power in shift, capture and BIST, and any dynamic IR drop

The Liberty models give the input capacitance of the clock pins: clk 2.48,
2.66 and 2.94 fF and tck 10.20, 10.38 and 10.66 fF at SS, TT and FF (run
R13).

=========================================
10  Revision 1
=========================================

Release 1.2 carries revision 1 of the slice, a change made after tape-out
of release 1.1 in metal only. A sector whose slot asks for encrypted
metadata while its format has 8-byte metadata leaves as before, with its
protection information in clear, but with its error flag set, and IDCODE
reads 32'h1005_F001 (Oeiras-XSF Interface, sections 5 and 7.1). The top
tells the revisions apart by the IDCODE version field, bits 31 to 28.

The change takes seven of the 938 spare cells and rewires four pins of
release 1.1's final database. No cell is added, removed, moved or resized,
and the fill stays as it was. Pins, outline, pin order and the clock tree
are unchanged, so the top can swap the macro without any change to its own
floorplan, power grid or clock. The wires of 150 nets change (run R15h):
the 19 nets of the change, 90 whose wire ended on a pin at a gcell line and
were routed again as a precaution, and neighbours that the router moved.
The GDS differs from release 1.1's on 13 metal masks (M1 to M7 and V1 to V6) and on no
base layer.

The hand-off views of release 1.2 were compared with release 1.1's, built
the same way (run R15h against run R14; R16 rebuilt R15h's views byte for
byte), as given in the following table.

=========================  =============================================
View                       Against release 1.1
=========================  =============================================
LEF abstract               Identical
SDC files of all modes     Identical
Scan chain definition      Identical
TAP register map           IDCODE value and version field only
Liberty models             Same arcs and tables, values within 1.6 ps
Netlists                   The seven spares and four pins of the change
SPEF                       The nets routed again, and their neighbours'
                           coupling
GDS                        13 metal masks, base layers identical
=========================  =============================================

The Liberty values move by at most 1.59 ps (slow), 1.47 ps (typical) and
1.34 ps (fast), so the top's timing of release 1.1 stands within that.
Scan patterns stay valid, since the chains are unchanged, but expected
responses that capture the changed registers (the ingress descriptor's
error and encrypt bits, and IDCODE bit 28) must be generated again from
the revision 1 netlist.


=========================================
11  Three-engine derivative
=========================================

This section describes the derivative of release 1.3. Release 1.4 puts it
into the slice's outline and pins, and section 12 replaces the outline,
pin, power and view figures below for that release.

The derivative ``oeiras_xsf_e3`` is revision 1 of the slice with three AES
round engines instead of two, hardened in an outline of its own (Oeiras-XSF
Specification, section 10). The DPU places eight copies of one count or the
other. At the ports the two counts differ only in throughput: the ports,
stream rules, configuration, resets, scan ports, TAP registers and IDCODE
(32'h1005_F001) are the same, so the IDCODE does not tell the two counts
apart, and the top must know which macro it has placed. The figures below
come from run R17, the release run of 1.3 at commit aa8d3a1, whose stage
databases have the hashes of the full run D3 before it.

The two counts are compared in the following table.

================================  =========================  =========================
Figure                            Slice, E = 2 (R16)         Derivative, E = 3 (R17)
================================  =========================  =========================
Macro size                        219.024 x 182.520 um       226.800 x 189.000 um
                                  (39,976 um2)               (42,865 um2)
Core origin and size              (2.160, 2.160), 214.704    (2.160, 2.160), 222.480
                                  x 177.120 um               x 183.600 um
Placed cells                      77,085                     89,834
Cycles of a 4,096 + 64 encrypted  1,850                      1,262
sector (bench)
Data throughput, one slice        18.8 Gb/s                  27.5 Gb/s
Data throughput, eight slices     150 Gb/s                   220 Gb/s
Power at workload (estimate)      99.0 mW                    108.0 mW at TT
Static IR drop at workload        1.13% VDD, 1.07% VSS       1.09% VDD, 1.03% VSS
Scan chains                       24 of 469 and 470 flops    24 of 507 and 508 flops
Worst setup slack (SS)            +14.9 ps                   +4.6 ps
Worst hold slack (FF)             +6.9 ps                    +7.3 ps
Hold in a one-instance top (FF)   +6.3 ps (func)             +7.0 ps (func)
Port-register skew, func and      11.0 ps, 15.0 ps           17.6 ps, 25.5 ps
capture
================================  =========================  =========================

The throughput counts the 4,096 data bytes of a sector in its cycles at
1.06 GHz. With the 64 metadata bytes counted as well, eight derivatives
carry 223 Gb/s.

The pins keep their edges and groups (section 1.1) on the derivative's
longer edges, as given in the following table (R17). The scan pins again
sit below the first and last flop of each chain, so their positions differ
from the slice's, and the LEF abstract of each count gives every pin.

=====  =====  ====  ===================
Edge   Layer  Pins  Span
=====  =====  ====  ===================
West   M4     299   y 65.484 to 118.956
East   M4     296   y 67.116 to 134.124
South  M5     55    x 2.892 to 216.684
=====  =====  ====  ===================

The bump grid of section 5.1 is kept in macro coordinates: the same VSS
and VDD columns and rows. The east VSS column lies 13.4 um from the east
edge (5.7 um in the slice) and keeps all four straps of its bus. On one chip-wide grid, two derivatives side
by side are therefore a multiple of 50 um apart in x, 250 um at the least,
as for the slice. The derivative's drop at 1.25 times its workload power is
1.37% on VDD (9.55 mV, derived), which leaves 1.63% of the chip's 3% to the bumps, package and
chip grid (derived).

The derivative is signed off: R17 read SIGNOFF PASS inside its make
e3-signoff, with every own script passing, and ``signoff run --release``
on its build read SIGNOFF PASS too (the R17 run record). Its worst hold
slack at FF, +7.3 ps alone and +7.0 ps in a one-instance top, keeps the
6 ps of hold margin of section 3.3. The worst clock-tree pin at TT
is 48.8 ps.

Every hand-off view of the derivative is built by ``make e3-handoff`` from
its own final database into build/flow_e3/handoff and differs from the
slice's but for the SDC files and the TAP register map, which are the
same. The LEF, Liberty models and chain definition are committed under
handoff/e3. Scan patterns and the chain definition of one count do not
serve the other.


=========================================
12  Derivative in the slice's slot
=========================================

In release 1.4 the three-engine derivative takes the slice's slot: the
same outline, core, pins and bump grid as release 1.2's slice, so that a
top level built for the slice places the derivative unchanged and each of
the DPU's eight blocks needs 7% less silicon than in release 1.3. Its
function at the ports, its modes, its TAP registers and IDCODE
(32'h1005_F001) are those of release 1.3, and its cells are 11.8% fewer by
area (Oeiras-XSF Specification, section 11). The figures below come from
run R18, the release run of 1.4, whose stage databases have the hashes of
run A4 before it.

The slot is compared in the following table.

================================  =========================  =========================
Figure                            Release 1.2 slice (R16)    Release 1.4 derivative
                                                             (R18)
================================  =========================  =========================
Macro size                        219.024 x 182.520 um       the same
                                  (39,976 um2)
Core origin and size              (2.160, 2.160), 214.704    the same
                                  x 177.120 um
Signal pins                       650: 299 west (M4), 296    the same names, layers,
                                  east (M4), 55 south (M5)   rectangles and order
Supply pins (LEF)                 M9 buses of section 5.1    identical shapes
Obstructions (LEF)                M1 to M7                   M1 to M7, drawn from the
                                                             derivative's own routing
Placed cells                      77,085                     75,859
Cycles of a 4,096 + 64 encrypted  1,850                      1,262
sector (bench)
Data throughput, one slice        18.8 Gb/s                  27.5 Gb/s
Data throughput, eight slices     150 Gb/s                   220 Gb/s
Power at workload (estimate, TT)  99.0 mW                    99.6 mW
Static IR drop at workload        1.13% VDD, 1.07% VSS       1.13% VDD, 1.09% VSS
Scan chains                       24 of 469 and 470 flops    24 of 507 and 508 flops
Worst setup slack (SS)            +14.9 ps                   +36.8 ps
Worst hold slack (FF)             +6.9 ps                    +7.2 ps
Hold in a one-instance top (FF)   +6.3 ps (func)             +5.0 ps (func), +6.5 ps
                                                             (shift)
Port-register skew                15.0 ps at most            20.5 ps at most
================================  =========================  =========================

``make pin-check`` holds the derivative's hand-off LEF to release 1.2's
committed LEF: every signal pin's name, direction, use, layer, rectangle,
side and order along its side, and the die size. A comparison of the
PIN blocks of the two committed LEF files (handoff/oeiras_xsf.lef and
handoff/e3/oeiras_xsf.lef, 652 blocks with the supply pins) finds no
difference; only the obstructions differ. The SDC files of the five modes and the TAP register
map are the same as the slice's. The chain definition, the Liberty models
and the obstructions are the derivative's own, so scan patterns, timing
models and the top's routing over the block must come from the
derivative's views (handoff/e3), not the slice's. The scan ports and chain
pairs are the slice's, and each chain's head and tail lie within 71.1 um
of its ports.

The bump grid of section 5.1 applies unchanged, the east VSS bus with its
three straps included, so two derivatives side by side keep the slice's
spacing of a multiple of 50 um in x, 250 um at the least. Power and
current follow from R18's workload run (TT at 0.70 V; the SRAM figures
come from their typical-only views, so every figure is an estimate):

=========================================  ===========  ===========
Figure                                     VDD          VSS
=========================================  ===========  ===========
Power at workload                          99.6 mW
Current at workload (derived)              142 mA
Current at 1.25 times workload (derived)   178 mA
Static drop at workload (R18)              1.13%        1.09%
                                           (7.90 mV)    (7.65 mV)
Static drop at 1.25 times workload         1.41%        1.37%
(derived)                                  (9.88 mV)    (9.56 mV)
Left to bumps, package and chip grid at    1.59%        1.63%
1.25 times workload (derived)              (11.1 mV)    (11.4 mV)
=========================================  ===========  ===========

The worst drop lies at the SRAM macros of the south row (VDD at
``u_data_stage.u_bank0_hi``, VSS at ``u_data_stage.u_bank2_lo``), not at
the three engines in the corridor. Eight derivatives draw 1.14 A at workload power and
1.42 A at 1.25 times it (derived). The power in shift, capture and BIST
has not been measured in a recorded run.

The derivative is signed off: R18 read SIGNOFF PASS inside its ``make
e3-signoff``, with every own script passing, and ``signoff run
--release`` on its build read SIGNOFF PASS too (the R18 run record).
The derivative's hand-off views are built by ``make handoff`` (``make
e3-handoff`` is the same target) into build/flow/handoff, and the LEF,
Liberty models, SDC, chain definition and TAP map are committed under
handoff/e3.

