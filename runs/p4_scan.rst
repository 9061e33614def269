.. ----------------------------------------------------------------------------
.. p4_scan.rst    Placement with the scan chains stitched
.. ----------------------------------------------------------------------------

###########################
P4: Scan Chains
###########################

P4 repeats P3 with the scan stitch in the post-placement hook and with the
flow's own SDC (flow/constraints/flow.sdc), which leaves scan_en and the
wrapper port select free so that placement and repair see the shift and
BIST paths. The stitch log reads:

.. code-block:: text

   Scan stitch: 11279 flops in 24 chains of 469 to 470, 37 lockup latches, 1 first stages moved off chain ends and lockups

Chains are bands of equal flop count from south to north, each snaking west
to east, so that they start near the scan_in pins and end near the scan_out
pins. A DLLx1 stands wherever two neighbouring flops differ in clock or in
clock-tree quadrant. No chain ends on a synchronizer's first stage, and the
falling-edge tdo flop sits at the head of the tck chain, so it needs no
lockup.

The first check of the stitched database failed, on 11,206 SE pins "off
scan_en": the stitch buffers each scan port, and the check compared SE nets
with the port's own net. The check now follows scan_en through its buffers,
and it checks the chain file (24 chains, lengths within one flop, every scan
flop chained, every scan_out driven). Then every item passed:

.. code-block:: text

   pass  24 scan chains in scan_chains.txt (24 found)
   pass  chain lengths within one flop (469 to 470)
   pass  every scan flop on a chain (11279 chained, 11279 scan flops)
   check_placed: all passed, 11279 scan flops

The early sign-off run passed its five checks again. Placed timing at SS
with ideal clocks is given in the following table, against P3.

======================  ==========  ==========
Figure                  P3          P4
======================  ==========  ==========
Setup WNS, func (ps)    +69.0       +70.8
Setup WNS, bist (ps)    +69.0       +70.8
Stage-A worst (ps)      +284.9      +226.7
Hold WNS at FF (ps)     -16.1       -12.9
Hold TNS at FF (ps)     -7,483      -4,554
SLVT share of cells     4.7%        4.6%
Placed utilization      52.1%       52.2%
======================  ==========  ==========

The scan shift simulation (``make scan-shift``) and shift-mode timing
through the lockups were not run on this database.
