.. ----------------------------------------------------------------------------
.. rtl_freeze.rst    RTL freeze of the slice
.. ----------------------------------------------------------------------------

###########################
RTL Freeze
###########################

The RTL of the slice is frozen at commit a1d6d90, the last commit that
changed a file under rtl/. The first routed pass and its sign-off (R2 to
R4) called for no RTL change: every miss was met in the constraints, the
flow scripts or the sign-off configuration. From here on an RTL change
needs a reason from a report, a review finding or a failing test, given in
its commit message and in its run record.

The frozen RTL stands at these figures, each from the run named.

==============================  ===============================  ======
Figure                          Value                            Run
==============================  ===============================  ======
Engines                         2                                P2
Synthesized cells               76,162 (68,838 logic cells)      R4
Registers                       11,279                           R4
Die                             222.912 x 185.760 um (41,408     P5
                                um2), 1.2:1
Core                            218.592 x 181.440 um (39,661     P5
                                um2)
SRAM area                       10,438 um2                       P5
Placed utilization              52.2%                            P5
Routed utilization              54.3% (cells and SRAMs, fill     R2
                                and decap left out)
Sector cycles, 4,096 + 64       1,850 at two engines             M2
==============================  ===============================  ======

The routed utilization comes from flow/check_placed.tcl on R2's final
database. The outline goal at freeze is this die, 222.912 by 185.760 um,
which holds the specification's 56% with 1.7 points to spare after
routing.

The bench, coverage (lines and branches 98.9%) and mutants (25 of 30, one
short of the bar) stand at commit 61c8828 (M3), whose RTL is the frozen
one.

Changes after freeze
====================

One change went into the RTL after freeze, for a failing test. The resets
run tests the ports in scan mode (Interface, section 10). In scan mode the
core reset comes straight from rst_n, while the stream handshakes were
masked by the synchronized rst_n. The bench showed s_data_tready still 1
at the first clk edge with rst_n low, where a beat taken was lost, and the
ingress taking a beat at the second edge after the release while
s_data_tready was still 0, so that a one-beat packet left twice:

.. code-block:: text

   BENCH FAIL at cycle 227: port active in reset: tready 11 tvalid 00, sources valid 00 (scan_mode 1, low edges 0, high edges 1)
   BENCH FAIL at cycle 630: unexpected m_data beat: data 00000000000000000000000000000000 keep 00ff last 1 user 0000000000000000000

The mask (rtl/oeiras_xsf.sv, ``ports_open``) now also closes with rst_n in
scan mode, and it holds both sides of each handshake, the tvalid or tready
that a unit sees as well as the one at the port. With scan_mode at 0 the
mask is the synchronized rst_n as before, while the units are in reset, so
functional behaviour is unchanged. With the change the resets run passes,
and ``signoff run --only lock,design,bench,coverage,mutants`` gave
coverage and bench passing and 26 of 30 mutants caught (run M4).
