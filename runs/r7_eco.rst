.. ----------------------------------------------------------------------------
.. r7_eco.rst    First tries of the ECO stage on the routed database
.. ----------------------------------------------------------------------------

###############################
R7: ECO Stage, First Tries
###############################

The ECO stage (``make eco``, flow/eco.tcl) is meant to mend R6's last
misses on the routed database: the hold paths from the stream and scan_in
ports and the five pins over the slew limit. It extracts the routed wires,
reads them for both corners, repairs against the flow SDC with a hold
margin of 10 ps, legalizes, rebuilds the wires of the nets on new, moved
or resized cells, and routes them again. Neither try routed cleanly, so R6
stays the signed-off database and both misses stay open.

On R6's database the extraction read the following in the flow's terms,
and the repair then mended the hold paths in the estimate:

.. code-block:: text

   worst slack max 13.9
   worst slack min -34.6
   [INFO RSZ-0046] Found 1170 endpoints with hold violations.

The two tries went as follows.

======  =======================================  ===========  ==============================
Try     Change                                   Nets to      Outcome
                                                 route again
======  =======================================  ===========  ==============================
1       hold repair (102 buffers), every cell    5,207        detailed route stopped with
        free to move in legalization                          'checkConnectivity break' on
                                                              m_meta_tdata[42], then a
                                                              segmentation fault (23 min)
2       repair_design first, hold repair (1,104  2,206        1,057,240 violations at 30% of
        buffers), unchanged cells held in place               the first iteration and 35 GB;
                                                              stopped by hand after 26 min
======  =======================================  ===========  ==============================

Holding the unchanged cells halved the nets to reroute, but the router
then met far more violations than the 31,217 of a full first iteration.
The likely causes, not yet separated, are the wires left on nets whose
cells moved by less than a site, and repair_design's new buffers on nets
that the SPEF still described. The next try should destroy the wires of
every touched net and of its neighbours in the same gcells, or all signal
wires with the global-route guides kept, and run repair_design only on the
five nets it names.

Cause, found later
==================

Both tries failed for one reason, which R9 found on a stand-in design (the
slice's own AES round engine, 10,392 cells, routed by the flow in a scratch
folder): eco.tcl ran ``extract_parasitics`` in the session that then
routed, and the extraction rewrites the routed wires. With no edit at all,
detailed routing after an in-session extraction met 285,573 violations and
ended in ``checkConnectivity`` breaks and a segmentation fault; without the
extraction it met 6 and routed clean. Letting every cell move, the guides,
the fill and the incremental global route made no difference. The
router's DRC markers on one 15 um window rose from 18 to 24,253 after the
extraction (rect-only, M2 shorts to the rails and minimum area). The ECO
now reads a SPEF that flow/eco_extract.tcl writes in a session of its own
(runs/r9_outline.rst, ECO).
