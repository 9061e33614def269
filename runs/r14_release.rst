.. ----------------------------------------------------------------------------
.. r14_release.rst    Mutant 18 proof by k-induction, release 1.1 in one run
.. ----------------------------------------------------------------------------

###########################################################
R14: Mutant 18 Proof by k-Induction, Release 1.1 in One Run
###########################################################

Run R13 left two items of release 1.1 open: its own ``make signoff`` read
SIGNOFF FAIL on four hand-off views that it rebuilt (committed afterwards in
74a1234), and the own proof of mutant 18 (tests/formal/mbist_settle) did not
converge, so ``make formal`` failed. Commit 51eaaa6 replaces that proof,
and run R14 is one ``make signoff`` from a fresh clone of 51eaaa6 with an
empty build folder, followed by ``signoff run --release`` on its build.

Mutant 18 proof
===============

The first proof ran ``abc pdr`` on the plain miter of ``xsf_mbist`` and its
mutant. PDR proved it in 18 s in R12. In R13 it had not converged after 19
minutes on the same model, nor had a second run of it, so the time a PDR
run takes on this proof cannot be predicted.

The new proof makes the comparison inductive, as the ``ingress_writer`` and
``format_reset`` proofs already did. ``lemmas.ys`` exposes every flop and
both clock-gate latches of each copy as outputs, except ``settle_count``,
which the mutation reaches, so the miter compares them. ``lemmas.v``
asserts, after four clk edges of reset, that the outputs are equal, that
the changed copy's counter is 0 in CLEAR and MARCH, and that both counters
are equal in SETTLE. The lemmas are assertions, so they can only make the
proof fail. The engine is ``smtbmc z3`` with k-induction to a depth of 32
global steps (16 clk cycles), the depth that the control mutant needs to
reach its first difference from reset. The control task runs on the same
lemmas, so its failure also shows that the lemmas and the reset assumption
leave a reachable difference visible.

Runs of the two tasks at commit 51eaaa6, before R14:

=====================  ==========  ==========================================
Task                   Status      Time and result
=====================  ==========  ==========================================
mutant, depth 12       PASS        1 s, k-induction successful
control, depth 12      UNKNOWN     2 s: base case passed to step 11, the
                                   induction failed on a lemma, so the depth
                                   was too short to reach the difference
mutant, depth 32       PASS        9 s (run three times: 9, 8 and 9 s)
control, depth 32      FAIL        1 s, base case fails at step 15 on the
                                   output comparison (``!trigger``)
=====================  ==========  ==========================================

The meta_buffer mutant, the one other proof that runs ``abc pdr`` alone,
was run three times beside them and passed in 42, 43 and 48 s.

The run
=======

R14 ran in /var/cache/oeiras_xsf/r14, a fresh clone of 51eaaa6 with no
build folder, with the locked limits beside the clone:

.. code-block:: text

   make signoff FLOW_CORES=10 SIGNOFF_ARGS=--record

It started at 09:21 UTC and ended at 13:46 UTC with exit status 0, after
4 h 24 min. CI (``.ci/run`` in a fresh clone of 51eaaa6, with an empty HOME
and an otherwise empty environment) ran beside it and passed in 1,302 s.

Every stage database up to the ECO's final database has the same MD5 hash
as R13's (1_2_yosys.v, 2_floorplan.odb, 3_place.odb, 4_cts.odb, the base's
5_route.odb, the ECO's 5_route.odb and 6_final.odb), and every committed
hand-off view equals the one R14 rebuilt (LEF, three Liberty models, five
SDCs, chain definition, TAP map). R14 therefore has R13's layout and
figures, and runs/signoff.csv, which R14 wrote with ``--record``, did not
change. Its times differ: the base's detailed route took 1 h 08 min at a
peak of 30.1 GB (R13 1 h 15 min), and the ECO's route 1 h 08 min at 31.9
GB (R13 1 h 15 min, with CI beside it).

The sign-off command on the eco variant read:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 306 s
   PASS  electrical   31 of 31 items passed, 651 s
   PASS  slack        108 of 108 items passed, 664 s
   PASS  mutants      2 of 2 items passed, 1244 s
   PASS  rtl          7 of 7 items passed, 1340 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oeiras_xsf-eco: 30 passed; not applicable: antenna, levels, faults, record

The project's own scripts then passed, each as in R13: the four-state run,
the chain definition and scan shift (24 chains, 11,279 flops, 50 lockups,
566 shift cycles), check_placed at the final stage (spare groups complete
and tied, farthest flop 15.3 um from a group), the hand-off SDC check, the
hold classes, ``make flat-top`` (FF hold +5.4 ps in func, +6.8 ps in shift)
and the clock report at SS, TT and FF. ``make formal`` ran all ten tasks
as expected:

=========================  ========  =========
Task                       Status    Time (s)
=========================  ========  =========
mbist_settle mutant        PASS      7
mbist_settle control       FAIL      0
meta_buffer mutant         PASS      36
meta_buffer control        FAIL      4
meta_buffer rule           PASS      2
meta_buffer rule_control   FAIL      3
ingress_writer mutant      PASS      174
ingress_writer control     FAIL      96
format_reset mutant        PASS      1,169
format_reset control       FAIL      70
=========================  ========  =========

The format_reset mutant took 19 min 29 s (R13 14 min 55 s) against its
limit of 30 minutes. It runs k-induction in z3 on one thread, whose result
does not vary, but its time does; a limit reached there would fail make
formal.

Release run
===========

``signoff run signoff/oeiras_xsf_eco.toml -D variant=eco --release --out
build/signoff/release`` then ran on R14's build from 13:46 to 14:10 UTC
and exited 0. It compared the lock beside the clone and the figures with
runs/signoff.csv (record, 19 of 19), and judged every check under the
release bars, where no pending row counts (the pending list is empty):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 322 s
   PASS  electrical   31 of 31 items passed, 596 s
   PASS  slack        108 of 108 items passed, 607 s
   PASS  mutants      2 of 2 items passed, 1293 s
   PASS  rtl          7 of 7 items passed, 1394 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oeiras_xsf-eco: 31 passed; not applicable: antenna, levels, faults

The rtl check notes that 35 of its 35,948 compare points (u_ingress.current_q
and others) rest on 20,000 random cycles rather than a proof, as the
command reports it; that note is the command's, and the project has no
check of its own for those points. The command's mutant report still lists
14, 18, 20 and 23 as survivors, since its own proofs stop at their frame
limit; make formal above proves that none of them reaches a port.

Figures
=======

R14's figures are R13's (the databases are the same); see the R13 record
for the tables. In brief: setup +14.2 ps at SS (shift +613.3, capture
+295.4), hold +7.8 ps at FF, +14.2 at TT, +17.0 at SS, worst slew 282.7 ps
at SS and 284.0 ps at FF, port skew 15.8 ps, routed utilization 56.2%,
77,085 placed cells, cell area 10,793 um2, IR drop 1.13% at 99.0 mW, 277
cells added by the ECO (270 hold buffers, 7 slew copies), 0 moved, removed
or resized, hold buffers 1.24% of the cell area, coverage 99.2% of lines
and branches, mutants 26 of 30 and control 20 of 20.
