.. ----------------------------------------------------------------------------
.. r20b_rtl_seeds.rst    The rtl check under other random draws
.. ----------------------------------------------------------------------------

########################################
R20b: The rtl Check under Other Draws
########################################

Record R19c found the sign-off rtl check failing on R19's and R20's
tree-step, routed and final netlists and passing on R19's synthesized and
placed netlists, all at the check's default draw. R20b runs the same
check on some of the same databases with ``--seed N``, which the command
describes as another draw of its sampled points. Each run is
``signoff run signoff/oeiras_xsf_e3.toml --only rtl --seed N`` with its
own ``--out``, in a clone of the commit that built the database (R20's
clone at 12d54c2, R19's at 9219c3f, release 1.4's at 25e73bf); R19's
placed database was given as a variant folder whose 6_final.odb links to
3_place.odb, as in R19c. Nothing in the RTL, the netlists or the
configuration differs between the runs of one row.

Verdicts
========

====================================  ======================================  ========================
Netlist                               Passes at seed                          Fails at seed
====================================  ======================================  ========================
R20, final (release 1.5)              1, 3, 4, 6 (35 of 38,652 points on      0 (default), 2, 5, 7
                                      random runs)
R19, placed (3_place.odb)             0 (R19c run J1), 1, 2, 3, 5 (35 of      4
                                      38,648 points on random runs)
Release 1.4, base route               0, 3, 7 (R19c runs A, A3, A7), 4, 5     \-
                                      (35 of 38,652 points on random runs)
====================================  ======================================  ========================

Each run took 4 to 6 minutes; up to six ran side by side.

Every failing run reports the same thing: in points.txt one register
point, m_data_tkeep, has the verdict "differs", and about 6,100
registers' next states, the 16 outputs m_data_tkeep and 30 macro inputs
of the three upper data banks are "unmatched"; the check then ends
without random runs, since a "differs" point is not excused by
[[retimed]]. m_data_tkeep is the egress output register whose 16 RTL
bits synthesis merges into two flops (u_egress.m_data_tkeep[7] and [14];
the bits take 0, 16'h00FF or 16'hFFFF). With m_data_tkeep, or both it and
u_egress.data_skid_tkeep, taken out of [[retimed]] so that the two flops
pair by name (runs U and V, on R20's final netlist at the default draw),
the check fails in the same way.

What it shows
=============

The same netlist against the same RTL passes under four draws and fails
under four, and R19's placed netlist, which passed at the default draw
in R19c, fails under one. The failure is therefore not one that the tree
step brings: it depends on the check's random draw, and the layout only
moves which draws fail. Release 1.4's RTL and base route passed under
all five draws tried; why release 1.5's RTL fails under more draws was
not looked into. The check's help (signoff help logic, section equiv,
rtl) says that it matches merged and recoded registers by behaviour
where names do not pair them; a verdict of difference that changes with
the draw while the netlist and the RTL stay the same is a fault of the
check, not a difference of the design. Independently of the check, equiv
proves R20's final netlist equal to its synthesized netlist, and ``make
cosim`` compares every functional output of the RTL and of R20's
hand-off netlist in each of 1.92 million random cycles with no mismatch
(record R20).

The rtl row of signoff/pending stays a 'tool:' row, now with this
finding, and the release run reads the check at its default draw, at
which R20's final netlist fails. No draw other than the default is used
for sign-off.
