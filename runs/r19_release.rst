.. ----------------------------------------------------------------------------
.. r19_release.rst    Release 1.5 layout pass
.. ----------------------------------------------------------------------------

##################################
R19: Release 1.5 Layout Pass
##################################

Run R19 laid out release 1.4's derivative again with the two mends of
release 1.5 (Oeiras-XSF Design Review, section 7): the MBIST controller
clears done and its pass bits when it takes a run request
(rtl/xsf_mbist.sv), and rst_n is a clk input in shift and capture
(flow/constraints/reset_scan.sdc), so that its hold is checked and the
flow repairs it. R19 found a setup miss that its hold ECO did not mend,
and R19b is the ECO stage and sign-off again on R19's route.

The runs
========

R19 ran in a fresh clone of 045dc9a with an empty build folder, at ten
flow threads: ``make groute FLOW_CORES=10`` from 16:52 UTC, and then,
once the rebuild of release 1.4 below had finished its detailed route,
``make signoff FLOW_CORES=10 SIGNOFF_ARGS=--record`` from 17:56 UTC. The
clone was advanced before the route to 4a40ead, whose later commits
change documents, the TAP map's text and mutant references only, none of
them a flow input.

R19b is a copy of R19's clone and build folder (``cp -a``, so that make
sees every stage up to date), advanced to 9219c3f, whose changes are the
ECO script (flow/eco.tcl) and the sign-off's budget for rst_n. Its ``make
signoff FLOW_CORES=10 SIGNOFF_ARGS=--record`` therefore ran the ECO stage
on R19's routed database, then the hand-off views, the sign-off command
and the project's own scripts. A first start at 20:00 UTC was killed by
the kernel in the ECO's router (exit 137), with two sign-off probes
running beside it on R19's build; the second start ran alone from 20:54
UTC.

Stage times of R19 at ten threads, from the flow logs:

=======================  ==========
Stage                    R19
=======================  ==========
Synthesis (mapping)      51 s
Global placement         6 min 0 s
Clock tree               5 min 39 s
Global route             5 min 43 s
Base detailed router     46.5 min
=======================  ==========

The base router peaked at 29.7 GB and went from 23,159 violations after
its first pass to 2,420, 1,704 and on to 0.

Setup miss after R19's ECO
==========================

R19's hold ECO read its own summary as follows:

.. code-block:: text

   ECO summary, slack over the slow and fast corners
                                 before     after
     worst setup slack (ps)       -12.8     -12.3
     worst hold slack (ps)         -3.9       7.2
     cells added                    389
     buffers added                  389
     cells resized                    1
     nets routed again             3138
     route violations                 0

and the sign-off's slack check failed setup in func, bist and jtag at SS:

.. code-block:: text

   fail setup/func/SS: -0.012326 ns (at least 0), u_ingress.packet_active_q$_SDFFE_PP0P_/QN
        to u_ingress.data_entry0_q[176]$_DFFE_PP_/D; 17 of 25858 endpoints miss, by 0.08398 ns in all

The path runs from the ingress's packet flag through 22 gates into the
data skid buffer. Its last stage is an OR3x1 of the L kit that takes
145.7 ps behind a BUFx12f driving a wide net. The ECO called
``repair_timing -setup`` before its hold repair, but on the routed
database that command times on wire loads (EST-0027), and it saw one
endpoint at -0.3 ps where the extracted wires read -12.8 ps. R18 had had
+2.6 ps there, so the gap had not shown before. The hand-off's port
check showed the same miss at the port (``s_data_tvalid max_fall slack
from the Liberty is -3.0 ps`` at SS).

Fix (d09d379): before ``repair_timing``, the ECO gives every cell of the
L or R kit on a path within 3 ps of failing, timed on the extracted
wires, its SLVT twin, which has the same footprint and pins, and keeps
those cells locked in legalization, so no wire or cell moves. On R19's
final database a trial session swapped 36 cells and read +7.9 ps at SS.

Other failures of R19's sign-off
================================

- sdc: ``input_delay/shift: rst_n: no [[timing.port]] gives input_ns``,
  and the same in capture. rst_n had had no budget because it had no
  input delay. The sign-off configuration now gives it the scan ports'
  40% in shift and capture (9219c3f); ``signoff run --only sdc`` on R19's
  build then passed 48 of 48.
- rebuilt: the committed views were release 1.4's, as expected.
- lock: not applicable in that clone, because the lock was not found from
  its folder. R19b's clone finds it.
- rtl: see the section below.

R19's slack check passed every hold item, capture at FF included (+7.2
ps at FF, +14.2 ps at TT and +8.5 ps at SS in func). Its other figures:
cell area 10,925 um2 (goals 10 of 10), 75,825 placed cells (72,988 after
synthesis), routed utilization 56.5%, 100.1 mW at TT, IR 1.15% (8.07
mV), port-register skew 19.2 ps, wire length 535,496 um; bench 16 of 16,
gatesim 24 of 24, coverage 99.7% of lines and 99.2% of branches, mutants
26 of 30 with the same four survivors.

The project's own scripts all passed on R19's final database: four-state
run; chain definition and scan shift (24 chains of 507 to 508 flops, 65
lockups, 604 shift cycles); placed-design check at the final stage; pin
comparison with release 1.2's LEF; hand-off SDC check; hold classes
(1.11% of cell area); clock reports at SS, TT and FF (0 of 13,486 tree
pins over 60 ps); ``make formal`` (twelve of twelve as expected); and
``make flat-top``, whose FF hold in func reads +4.3 ps flat against +7.1
ps alone (R18: +5.0 and +7.4).

Hold of rst_n in capture
========================

flow/report_port_hold.tcl times the paths from one input port in one
mode at one corner on a routed database and its SPEF. In capture at FF,
against the constraints of release 1.5:

=====================================  ==========  ===========  ==========
Database                               Worst       Endpoints    Below 0
=====================================  ==========  ===========  ==========
Release 1.4, base route (rebuilt)      -16.5 ps    1,932        1
R19, after its ECO                     +18.3 ps    1,932        0
=====================================  ==========  ===========  ==========

Both worst paths end at ``u_reset_sync.sample``, the first flop of the
reset synchronizer, which in capture takes rst_n as data. In release 1.4
it was one buffer from the port (17.0 ps) and its clock came 32.8 ps
after the mean arrival, so it missed by 16.5 ps. The tree step of R19
placed two hold buffers on it. The other 1,931 endpoints are the
synchronous resets behind the mux, reached through the reset tree.

The release 1.4 figure is from a rebuild of 25e73bf (release 1.4's flow
inputs) in a fresh clone at eight threads, stopped after its base route
so that R19 could route: its router went through the same violation
counts as R18's (22,184, 2,660, 1,587 ...), the database was extracted
by flow/eco_extract.tcl, and the hold ECO of release 1.4 was not run on
it. That ECO did not time rst_n's hold, since its constraints held a hold
false path on rst_n, so it would not have repaired these paths. With
release 1.4's own capture constraints the same script stops with ``no
hold check on any path from the port``, which is the defect.

R19b
====

R19b's ECO read its summary as follows. The setup swap had given 6 cells
their SLVT twins and read +6.2 ps in its own session, before the hold
repair, the legalization and the reroute:

.. code-block:: text

   ECO: 6 cells on setup paths swapped to SLVT, worst setup 6.2 ps
   ECO summary, slack over the slow and fast corners
                                 before     after
     worst setup slack (ps)       -12.8      -6.6
     worst hold slack (ps)         -3.9       7.1
     cells added                    389
     buffers added                  389
     cells resized                    6
     nets routed again             3180
     route violations                 0

The hand-off's port check then found 0 faults (R19: -3.0 ps at
s_data_tvalid). The sign-off command on R19b's build, from 21:45 to
22:06 UTC, read:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  rebuilt      1 of 11 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 232 s
   PASS  frozen       6 of 6 items passed, 354 s
   PASS  macros       11 of 11 items passed, 424 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  equiv        6 of 6 items passed, 672 s
   PASS  crossings    13 of 13 items passed, 694 s
   PASS  parasitics   3 of 3 items passed, 717 s
   PASS  electrical   31 of 31 items passed, 718 s
   PASS  corners      20 of 20 items passed, 723 s
   PASS  bench        16 of 16 items passed, 724 s
   FAIL  slack        105 of 108 items passed, 727 s
   PASS  coverage     3 of 3 items passed, 749 s
   PASS  gatesim      24 of 24 items passed, 1042 s
   PASS  drc          3 of 3 items passed, 1099 s
   PASS  power        4 of 4 items passed, 1127 s
   PASS  mutants      2 of 2 items passed, 1199 s
   PASS  routing      6 of 6 items passed, 1215 s
   PASS  exceptions   3 of 3 items passed, 1229 s
   PASS  constrained  40 of 40 items passed, 1230 s
   PASS  clocks       40 of 40 items passed, 1230 s
   PASS  ir           2 of 2 items passed, 1233 s
   PASS  sdc          48 of 48 items passed, 1234 s
   FAIL  rtl          3 of 6 items passed, 1253 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compare
   SIGNOFF FAIL oeiras_xsf_e3 (not signed off): 27 passed; failed: rtl, slack,

Its setup miss is smaller (6 endpoints, -6.6 ps at SS in func, bist and
jtag) but not gone, on the same path. Hold is +7.1 ps at FF (capture
included), +14.1 ps at TT and +8.6 ps at SS; cell area 10,925 um2, 100.1
mW, IR 1.15%. R19b's clone held no pending rows, so the verdict is FAIL;
with the rows now in signoff/pending the same failures read as open. Its
``--record`` wrote runs/signoff.csv in that clone only, and the committed
file keeps release 1.4's figures. The project's own scripts all passed
on R19b, as on R19: four-state run, scan shift (24 chains, 65 lockups,
604 shift cycles), placed-design check, pin comparison, hand-off SDC
check, hold classes, clock reports at SS, TT and FF, ``make formal``
(twelve of twelve as expected) and ``make flat-top`` (FF hold in func
+4.1 ps flat against +6.8 ps alone). The trial on R19's final database had swapped 36 cells after
R19's hold buffers were in; inside the ECO the swap ran before the hold
repair and saw only 6 cells within 3 ps of failing. The next step is to
run the swap after the hold repair and the reroute, on the extracted
final wires, where no cell moves either. rebuilt failed because R19b's
clone held release 1.4's views; the SDC files, TAP map and LEF that it
built equal the ones now committed.

The rtl check
=============

The rtl check, which compares the RTL with the final netlist register by
register and leaves what it cannot prove to random runs, failed on R19's
netlist:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 1512 s
           fail outputs: 16 of 297 outputs differ from the RTL: m_data_tkeep[0], ...
           fail registers: 6109 of 12150 registers' next states differ from the RTL: m_data_tkeep, ...
           fail macros: 30 of 1510 macro inputs differ from the RTL: u_data_stage.u_bank2_hi.u_macro/addr_in[0], ...
           note: 162 registers of the RTL have no partner: u_cipher.load_state[2], ... u_mbist.state[2] and 157 more
           note: 137 registers of the final netlist have no partner: _131339_, ... and 132 more

Its points file opens with ``differs registers m_data_tkeep``. A second
run of the check alone on the same build (``--only rtl``) gave the same
result. On the same netlist equiv (against the synthesized netlist), the
bench's gatesim (24 of 24), the four-state run and the scan shift passed,
and the bench passes on the RTL. R18's netlist, with the same state
encodings (u_mbist.state and u_cipher.load_state one-hot in both), passed
this check with 35 points on random runs. The cause has not been found;
the check stays open in signoff/pending, and no 'tool:' reason is given
because no fault of the command has been shown.
