.. ----------------------------------------------------------------------------
.. p3_placed.rst    Global placement on the derived outline
.. ----------------------------------------------------------------------------

###########################
P3: Placed Slice
###########################

P3 is the flow of ``make place`` (synthesis, floorplan with the SRAMs placed
by master name, pins by interface, the M1 to M9 grid, the scan flop swap and
global placement) on the 222.912 x 185.760 um die, at two engines. It took
about 15 minutes on eight threads. ``make check-placed`` passed every item,
and the early sign-off run on the placed database passed all five of its
checks (lock, placement taps, constrained, exceptions, sdc):

.. code-block:: text

   pass  placed utilization 52.1% within 48% to 56% (cells 10229 um2, SRAMs 10438 um2)
   pass  every supply pin connected (0 open)
   check_placed: all passed, 11279 scan flops
   PASS  constrained  40 of 40 items passed, 74 s
   PASS  sdc          48 of 48 items passed, 76 s
   SIGNOFF PARTIAL oeiras_xsf (not signed off): 5 passed

The first check of the placed database failed on 7,374 open supply pins.
They belonged to the port and timing buffers that global placement adds,
which join no supply net until a later global_connect. The hook
flow/global_place_post.tcl now connects them before the database is
written, and the check passed after it. On a damaged copy of the database
(one SRAM flipped, tdo moved to the east edge, one SE pin cut off) the
check exited 1 with seven failures.

Timing at SS with ideal clocks, from ``make report-placed``, is given in
the following table. func and bist give the same figures, because no path
through the wrappers' BIST port is among the worst.

======================  ==========  ==========
Figure                  func        bist
======================  ==========  ==========
Setup WNS (ps)          +69.0       +69.0
Setup TNS (ps)          0           0
Stage-A worst (ps)      +284.9      +284.9
Stage-A endpoints       256         256
Hold WNS at FF (ps)     -16.1       -16.1
Hold TNS at FF (ps)     -7,483      -7,483
SLVT share of cells     4.7%        4.7%
======================  ==========  ==========

The worst setup path runs from the s_data input port into the ingress skid
buffer (825 ps arrival, 420 ps of it the port budget). The TAP paths have
1.7 ns of slack and the clock crossings 488 ps against their 943 ps bound.
Every hold miss lies at an SRAM address or write-data pin, which needs
about 58 ps with the 10% derate, and is left to the clock tree (design
review R10). Global routing, congestion and the scan chains were not run.
