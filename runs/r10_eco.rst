.. ----------------------------------------------------------------------------
.. r10_eco.rst    ECO stage on R10's routed database
.. ----------------------------------------------------------------------------

##################################
R10: ECO Stage on the Routed Slice
##################################

The ECO stage (``make eco``, flow/eco_extract.tcl and flow/eco.tcl) repairs
hold on the routed database with a margin, legalizes the new cells with
every unchanged cell held in place, destroys the wires of the touched nets
and of the nets of unchanged cells beside the changed ones, and routes
them again. Its hold margin is now 5 ps, because hold inside a block can
read 4 to 6 ps worse in flat timing at the top than alone. The base
database needs no ECO for sign-off (R9, R11), so the stage is a recorded
stage of its own and ``make signoff`` signs off the base variant.

First try (R10, commit 1048257)
===============================

On R10's routed database (the same as R9's) the repair found the
following, with eight threads:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 234 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 186 hold buffers.
   ECO: 144 unchanged cells beside changed ones
   ECO: 656 nets to route again

The router started incrementally (no pin access step, the stored access
points were used; 392 violations at 30% of the first iteration) and then
stopped on the same pin as R9's first ECO:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cipher.g_engine\[1\].u_engine.state_b\[102\]$_DFF_P_/SE does not have access point

The retry in the same session destroyed the four signal nets of that flop
(its clock leaf kept its wires) and routed again. That second route ran
pin access over all 80,687 instances (no pin without an access point) and
then routed the whole die again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31905.

which is the first iteration of a full detailed route (R10's own: 31,054).
Such a route takes about 50 minutes and 30 GB, and it would have overlapped
R11's detailed route, so it was stopped at its second iteration. The
failing flop's nets still had their wires when the retry destroyed them,
so it was not in the set of same-row neighbours: the cell that took its
access lies in another row.

Fix
===

Commit 596921e extends the neighbour search to the rows directly above and
below each changed cell, and keeps the clock leaves of neighbours routed,
because a rerouted leaf moves the tree's arrivals. The retry stays as a
last resort.

Second try
==========

With commit 596921e on the same database (six threads) the repair was
the same, and the wider search took in 442 unchanged cells:

.. code-block:: text

   [INFO RSZ-0032] Inserted 186 hold buffers.
   ECO: 442 unchanged cells beside changed ones
   ECO: 1157 nets to route again
   #stdCellPinNoAp        = 0
   [INFO DRT-0166] Complete pin access.
       Completing 30% with 746 violations.
   [ERROR DRT-1231] Pin u_cipher.g_engine\[1\].u_engine.state_b\[102\]$_DFF_P_/SE does not have access point

This time the router ran its pin access step over all instances and found
an access point for every pin, and still stopped on the same pin in the
first iteration. The try was stopped there, because its retry would again
route the whole die, beside R11's sign-off run on a machine with 5 GB
left.

Third try
=========

The last try let the retry run to learn whether the whole-die route that
it falls back to ends clean (same database and script, eight threads,
started after R11). The repair and the stop were as in the second try,
and the retry routed every net again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32259.
   [INFO DRT-0199]   Number of violations = 4603.
   [INFO DRT-0199]   Number of violations = 3612.
       Completing 30% with 2773 violations.

Its iterations took 17, 13 and 11 minutes, and it was still in the fourth
when the work on this database ended, so whether it ends clean was not
seen. R10's own detailed route went 31,054, 3,765 and 2,966 in the same
iterations and ended clean.

Result
======

The ECO stage is not closed. Its repair, legalization and net selection
work, and the route stops on one flop's scan enable pin in every try on
this database, whether the neighbours of the new cells are taken from their
own row or from three rows, and whether the stored access points are used
or computed again. The cause inside the router is not found. Two ways
remain and were not run: reading the access points that the router gives
that pin and the cells around it in the ECO's database, and the fallback
that ended clean on the stand-in design (every signal wire destroyed, the
guides kept, a full detailed route of about 50 minutes and 30 GB here).

==============================  ==========  ==========  ==========
Figure                          R9, try 2   R10, try 1  R10, try 2
==============================  ==========  ==========  ==========
Hold margin                     10 ps       5 ps        5 ps
Hold buffers                    707         186         186
Neighbour cells                 557         144         442
Nets to route again             2,793       656         1,157
Violations, iteration at stop   370, 3rd    392, 1st    746, 1st
Stopped on                      DRT-1231    DRT-1231    DRT-1231
==============================  ==========  ==========  ==========
