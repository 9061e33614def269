.. ----------------------------------------------------------------------------
.. r12_eco.rst    Cause of DRT-1231 and the hold-margin ECO
.. ----------------------------------------------------------------------------

###########################################
R12: Cause of DRT-1231 and the Hold-Margin ECO
###########################################

Every ECO route of R9 and R10 stopped in the router's first iteration on
one pin (runs R10e):

.. code-block:: text

   [ERROR DRT-1231] Pin u_cipher.g_engine\[1\].u_engine.state_b\[102\]$_DFF_P_/SE does not have access point

The earlier fixes (neighbours' nets in three rows, the pin's cell routed
again) assumed that a new cell had taken the pin's access. Run R12a read
the access points instead, on R10's database, without a detailed route.

R12a: access points before and after legalization
==================================================

flow/eco.tcl was cut after legalization and run on R10's base routed
database at four threads (186 hold buffers at a 5 ps margin, 442 neighbour
cells and 1,157 nets to route again, as in R10e). The router's pin access
(``pin_access``, the layers of the ECO's route) was then run on the base
database and on the legalized ECO database, and the access points of the
flop and of its neighbours were read from the database. The flop is an
SDFHx1_ASAP7_75t_L in R0 at (99.522, 70.200) um, with access pattern 0 in
every database.

=====  ===========================  =====================  ======================
Pin    Base, stored by the route    Base, pin_access       ECO legalized,
                                                           pin_access
=====  ===========================  =====================  ======================
CLK    (99.621, 70.245) M1          same                   same
QN     (100.845, 70.245) M1         same                   same
D      (99.837, 70.317) M2          same                   same
SE     (100.737, 70.245) M1         same                   same
SI     (100.017, 70.317) M2         same                   same
=====  ===========================  =====================  ======================

The SE pin has the same 31 access points in both databases, all between x
= 99.765 and 100.737 um. No new or moved cell stands within 2 um of the
flop in its own row or the rows above and below, and the neighbours'
preferred access points do not move. The nearest new cell (hold12319)
lies 7.8 um away. After pin access on the legalized database, 0 of
287,660 connected signal pins lack a preferred access point. So nothing
takes the pin's access.

What stops the route is a wire that the ECO keeps. The SE net (net10606)
is not among the nets routed again, and its base wire reaches the pin on M2
at y = 70.245 um in a segment that ends at x = 99.750 um, followed by a
short piece to the access point at 99.765. 99.750 um is gcell 175 of the
570 nm grid, an edge of a first-iteration worker (seven gcells from gcell
0). The wire end lies on the pin's shape inside the worker to the west,
and every access point of the pin lies east of that edge. A scan of the
whole database found exactly one standard-cell pin with a kept wire
ending exactly on a worker edge over the pin and no access point on that
side, this one, and the worker that holds it runs in the second quarter of
the iteration, where the error came (between 30% and 40%). The rule is
read from this case, not from the router's source, which is not installed.

Fix
===

Commit ec6203d adds the rule to flow/eco.tcl: after the neighbour search,
every kept net whose wire has a point exactly on a first-iteration worker
edge and on one of the net's own pin shapes is routed again. On R10's
legalized database the rule selects 11 nets (net10606 and ten SRAM
read-data nets) and a second scan finds no such wire end left.

R11f: flat timing of R11 in a one-instance top
===============================================

``make flat-top`` (scripts/flat_top.py and flat_top.tcl, at commit
8e2ad2c) ran on R11's hand-off netlist and SPEF, at FF and SS in func and
shift, one corner per session, against the slice alone with the same
libraries and constraints (slice-alone figures within 0.1 ps of
sign-off's hold):

.. code-block:: text

   corner  mode   check  block (ps)  flat (ps)  flat - block (ps)
   FF      func   hold        0.312     -1.561             -1.873
   FF      shift  hold        0.312     -0.714             -1.026
   SS      func   hold       20.199     20.199             +0.000
   SS      shift  hold       20.199     20.199             +0.000

The script exits 1 on a negative flat hold, so it failed on R11. It also
failed on a SPEF with one net renamed and on a top with tdi left unwired.
The loss comes from the 650 port nets, whose parasitics are bound to the
instance pin when the SPEF is read under the instance path, so the timer
drops the wire between the top port and the first cell. Among the 5,000
worst hold endpoints at FF the largest loss at one with under 10 ps of
slack was 5.4 ps, which sets the hold margin at 6 ps (specification,
section 9.6).

R12: base flow with spare cells
===============================

R12 is a clone of the repository with an empty build folder. ``make final
FLOW_CORES=10`` ran synthesis to placement at commit cbb8a79, which adds
the spare cells (flow/spare_cells.tcl) and reads the SRAM sizes from their
masters. It stopped in the clock-tree step:

.. code-block:: text

   [ERROR ODB-0362] Attempt to destroy dont_touch instance spare_g025_buf0

The tree hook drops repeaters that drive nothing, and a spare buffer drives
nothing by design. Commit 749b206 skips dont_touch cells there, and the
flow went on from the clock tree to the final database (detailed route
56 min at ten threads, 30.9 GB, 30,217 violations in the first iteration
and 0 after the eighth). The SRAMs lie where R11 placed them. The spares
are 67 groups of 14 cells (101.6 um2); on the base final database every
flop lies within 15.3 um of a group and the routed utilization is 56.1%.

R12e: ECO on R12's base database
================================

The ECO ran as the first step of ``make signoff FLOW_CORES=10
SIGNOFF_ARGS=--record`` in the same clone, first at commit 8e2ad2c (hold
margin 8 ps, worker-edge rule, only changed nets and their neighbours
routed again):

.. code-block:: text

   [INFO RSZ-0046] Found 291 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 275 hold buffers.
   ECO: 849 unchanged cells beside changed ones
   ECO: 11 nets end on a pin at a worker edge
   ECO: 2446 nets to route again

The router passed its first iteration (12 min 44 s, 8,085 violations), in
which R10's tries had stopped, and its second (605 violations), and then
stopped in the third on another kept wire:

.. code-block:: text

   [ERROR DRT-1231] Pin u_meta_stage.zero_word_q\[61\]$_SDFFE_PP0P_/SI does not have access point

The retry in the same session had reached 40% of its first iteration when
it was stopped. Later iterations shift their workers, so a rule for the
first iteration's edges does not cover them, and the fault lies in how the
router takes a kept wire that ends on a pin. Commit 8f8ce7c therefore
takes the route that keeps no signal wire: after the repair every signal
net loses its wires and keeps its global-route guides, and the clock nets
keep their wires, so the repaired arrivals stay (ECO_ROUTE_SCOPE = all in
flow/flow.mk; ``changed`` still routes only what changed). That route:

.. code-block:: text

   ECO: 74325 more signal nets to route again, on their guides
   [INFO DRT-0199]   Number of violations = 29309.
   [INFO DRT-0199]   Number of violations = 3101.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:24:18, elapsed time = 01:08:29, memory = 29056.88 (MB), peak = 32053.11 (MB)
   [INFO ANT-0002] Found 0 net violations.

   ECO summary, slack over the slow and fast corners
                                 before     after
     worst setup slack (ps)        16.9      14.0
     worst hold slack (ps)          0.4       7.1
     cells added                    275
     buffers added                  275
     cells resized                    0
     route violations                 0

The summary's line of nets routed again printed 2,446, without the 74,325
cleared nets. It counts both from commit 3d8fb92 on.

The decision costs 1 h 08 min of detailed routing at ten threads (against
about 20 min for the stopped incremental route), 32.1 GB at its peak, and
2.9 ps of setup slack in the ECO's own timing, and it reroutes 76,771
signal nets.

R12 sign-off of the eco variant
===============================

The first ``make signoff`` ran the ECO a second time, because its handoff
target called the phony eco target again; it was stopped, and commit
4f3f31e makes the stage a file target. The second stopped at the chain
definition, which counted the spare flops as flops on no chain (fixed in
34753fa). The third, at 34753fa with the ECO database of the route above
(flow/eco.tcl and flow/eco_extract.tcl given an older date so that the
stage did not run again, since 3d8fb92 changed only the summary), ran the
hand-off views, the sign-off command and the own scripts:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 315 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  electrical   16 of 31 items passed, 779 s
   PASS  slack        108 of 108 items passed, 796 s
   FAIL  rtl          3 of 6 items passed, 1383 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL oeiras_xsf-eco (not signed off): 26 passed; failed: rtl, frozen, electrical, rebuilt; not applicable: antenna, levels, faults, record

Four checks failed:

* frozen passed all six kept kinds and failed only because the exception
  for fill cells matched nothing: the check does not count fill as a
  change. The exception was removed (77ba624).
* rebuilt failed on the three Liberty models, which are the ECO
  database's now; they were committed from R12's build (2b6fb5e). With
  both changes, ``signoff run signoff/oeiras_xsf_eco.toml -D variant=eco
  --only frozen,rebuilt`` on R12's build passed rebuilt (11 of 11) and
  frozen.
* rtl failed as in R11, and its pending row was keyed to the base
  configuration's name only. Its points file equals R11's line for line,
  so neither the spare cells nor the ECO change it. The row now covers
  both configurations (``oeiras_xsf*:rtl``).
* electrical is new. Three high-fanout nets that the base left near the
  limit (net7823 from a BUFx6f with 88 loads, net10308 and net8755 from
  BUFx10 with 97 and 82 loads) were routed anew by the ECO and now reach
  337.5 ps of slew at SS and 332.4 ps at FF against 320 ps: 31 pins over
  at SS, 48 at FF and 11 at TT, the same in every mode. The ECO repairs hold
  and looks at no slew ahead of its route. This stays open in
  signoff/pending; the fix to try is a slew repair with margin on the base
  wires ahead of the route.

The following table compares release 1.0 (R11, base variant) with R12's
ECO database. Slack is the sign-off command's, in ps.

=================================  =================  ==================
Figure                             R11 (1.0, base)    R12 (eco)
=================================  =================  ==================
Setup, func/bist/jtag, SS          +21.3              +14.0
Setup, shift / capture, SS         +610.6 / +317.2    +615.1 / +317.3
Hold, FF, every mode               +0.3               +7.2 (bist +7.4)
Hold, TT, every mode               +7.6               +14.7
Hold, SS, func/bist/jtag           +20.2              +21.9
Hold, SS, shift/capture            +20.2              +27.0
Worst slew, SS / FF (limit 320)    308 / 318          337.5 / 332.4
Port-register skew                 16.1               18.4
Command's clock_skew               53.5               55.5
Routed utilization                 55.8%              56.2%
Placed cells                       75,731             77,122
IR drop at workload power          1.13%              1.13%
Cells added by the ECO             \-                 275 hold buffers
Nets routed again by the ECO       \-                 76,771 (54,606 in
                                                      the frozen count)
ECO detailed route                 \-                 1 h 08 min, 32.1 GB
=================================  =================  ==================

The frozen check counts 54,606 rerouted nets, fewer than the 76,771 that
lost their wires, because many were laid again on the same tracks.

The own scripts on the ECO database passed (four-state run, chain
definition, scan shift simulation, check_placed at the final stage with
56.2% routed and every flop within 15.3 um of a spare group, hand-off SDC
check, hold classes at 1.26% of the cell area), except ``make flat-top``:

.. code-block:: text

   corner  mode   check  block (ps)  flat (ps)  flat - block (ps)
   FF      func   hold        7.248      6.815             -0.433
   FF      shift  hold        7.248     -5.101            -12.349
   SS      func   hold       21.933     21.933             +0.000
   SS      shift  hold       27.020     27.020             +0.000
   FF      shift  u_mbist.u_run_sync.sample$_DFF_P_/D   9.461  -5.101  -14.562
   FAIL FF shift: flat hold slack -5.101 ps is negative

The endpoint is the first stage of the MBIST run synchronizer, whose data
is launched on tck, and shift times clk and tck together. The tck port net
loses its 7.8 fF of wire in the flat view, so the launch comes early. The
margin of 6 ps, set from R11's endpoints, does not cover this loss; it
stays open in signoff/pending.

The clock report (flow/report_clocks.tcl) passed at SS (spread 34.5 ps,
launch after capture 2.0 ps, macro leads 83.6 to 149.4 ps) and failed at
TT:

.. code-block:: text

   Clock tree pins 12505, 11 over 60 ps of slew, the worst:
       67.6 ps  clkbuf_leaf_466_clk_regs/A
   CLOCK REPORT FAIL: 11 clock tree pins over 60 ps of slew

Run on the base database before the ECO, with its own extraction, the
report reads 10 pins over at TT, so the change came with the spare cells'
placement and not with the ECO (R11: 55.7 ps at most). It stays open in
signoff/pending. The mutant proofs (make formal) ran last; they had passed
on their own at 66833d9 (22 min 42 s at four cores).
