.. ----------------------------------------------------------------------------
.. r5_clock_balance.rst    Gated branches and port registers on the R2 tree
.. ----------------------------------------------------------------------------

###############################
R5: Clock Balance After CTS
###############################

R3 failed the port-register skew (65.2 ps at SS against 47.2 ps) and R1
needed 5,298 hold buffers, most of them outside the macro, port and scan
classes. The clock arrivals at SS were read on R2's clock-tree database
(estimated wires), grouped by the clock gate that each register hangs on.
The following lines are from that reading.

.. code-block:: text

   ungated                                n= 9633 min 118.3 p5 353.5 mean 406.6 p95 442.2 max 476.4
   u_cipher.u_gate_scheduler.u_icg        n=   40 mean 306.2
   u_cipher.g_engine[0].u_gate.u_icg      n=  385 mean 329.8
   u_cipher.g_engine[1].u_gate.u_icg      n=  385 mean 295.8
   u_cipher.u_gate_expander.u_icg         n=  425 mean 328.2
   u_cipher.u_gate_tweak.u_icg            n=  384 mean 325.7

The builder had put the seven clock gates on a tree of their own ("Clock
net clk for macros has 7 sinks" in the CTS log), balanced to nothing, so
the gated registers arrived 80 to 110 ps ahead of the others. Every short
path from an engine, the expander or the tweak unit into ungated logic then
needed that much hold delay. The far port registers were the chain heads
and tails at the scan ports, in the south macro channels.

flow/cts_post.tcl now moves each gate's clock pin to the tree net within
45 um whose arrival puts the gate's registers on the ungated mean, and
moves each port register more than 30 ps from the port mean to a leaf or
tree net within 40 um that arrives within 15 ps of it. A first version,
which took the nearest net within 10 ps of the wanted arrival at any
distance, made things worse: long new wires took repeaters, and the gated
branches came out 120 to 175 ps early and the port registers 173 ps off.
Bounding the distance fixed that. The figures from the last version, run on
R2's database after its own repair, are given in the following table.

=====================================  ===========  ==========
Figure at SS (estimated wires)         Before       After
=====================================  ===========  ==========
Gated register means, from ungated     -77 to -111  -7 to +16
Port registers, worst from their mean  84.2 ps      24.9 ps
Port registers moved                   \-           14
=====================================  ===========  ==========

The SRAM tap also now bounds the lead over the latest read-data capture
register at 140 ps. On R2's placement the leads came out at 63 to 122 ps
over the input registers and 74 to 160 ps over the capture registers at
FF. The effect on the hold buffers is measured on the next full run.
