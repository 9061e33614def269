.. ----------------------------------------------------------------------------
.. r1_clock_tree.rst    Clock tree and global route, first pass
.. ----------------------------------------------------------------------------

###########################
P5, R1: Clock Tree
###########################

P5 is the placement of the commit that gives scan_en its test-mode budget in
the implementation SDC, and R1 continues it through the clock tree and
global routing (``make groute``, eight threads, 12 minutes for the tree and
the route after placement). The first attempt, with scan_en timed at one
core period, was stopped inside the post-tree repair:

.. code-block:: text

   [INFO RSZ-0094] Found 2777 endpoints with setup violations.
        720* |       1 |     201 |       12 |     14 |    22 |    +0.0% | -113.642 |     -935.1 |   -25970.0 |   2777 | u_tap.state\[11\]$_DFF_PN0_/D

Every failing endpoint was an SE pin or a TAP scan mux fed by the scan_en
tree. After the change the same step read:

.. code-block:: text

   [INFO RSZ-0094] Found 6 endpoints with setup violations.
       final |       0 |      18 |        4 |      0 |     1 |    +0.0% |    0.347 |     -832.2 |        0.0 |      0 | u_tap.tdo$_DFF_NN0_/D
   [INFO RSZ-0032] Inserted 5298 hold buffers.

The SRAM clocks were hung ahead of their wrapper registers with the
following leads at FF, all over the 55 ps that the macro inputs need
(design review R10):

==================================  ==========
Macro                               Lead (ps)
==================================  ==========
u_data_stage.u_bank0_hi, bank0_lo   121.5, 121.4
u_data_stage.u_bank1_hi, bank1_lo   89.6, 101.6
u_data_stage.u_bank2_hi, bank2_lo   123.1, 111.4
u_egress.u_meta_ram                 65.5
u_key_table.u_k1, u_k2              84.0, 104.2
u_meta_stage.u_ram                  127.1
==================================  ==========

Global routing finished with no overflow (19.4% of the M2 to M7 resources)
and a design area of 21,553 um2, 54% of the core. Setup at SS read -13.5 ps
on one endpoint, the falling-edge tdo flop at the head of the tck chain:
its scan input comes from a scan_in port whose budget counts from the mean
clk arrival (851 ps with the 40% budget), under the 943 ps bound of the clk
to tck crossing. The scan_in port that feeds the tck chain needs its budget
on tck, which the stitch does not yet fix to one port.

The hold-buffer classes on the routed-global database
(flow/hold_classes.tcl) are given in the following table. The total passes
but the class of other paths does not, mostly on the capture registers of
SRAM read data. The lead is taken against the mean of a wrapper's
registers, and the far ones see up to 190 ps (u_meta_stage.u_ram at FF),
which eats the read path's hold. The tap should be chosen against the
latest wrapper register as well as the earliest.

=====  =======  =========  =======  =====  =======
Class  Buffers  Area um2   % cells  Share  Verdict
=====  =======  =========  =======  =====  =======
macro  0        0.0        0.00     3.0    pass
port   276      20.1       0.18     1.0    pass
scan   1026     74.8       0.68     2.0    pass
other  4447     324.2      2.96     2.0    FAIL
total           419.1      3.82     8.0    pass
=====  =======  =========  =======  =====  =======

In capture mode the paths from scan_en (design review R9) had +4.93 ns of
setup slack at SS and +5.36 ns at FF, and +105 ps and +61 ps of hold, on the
post-tree database with estimated parasitics. The clk skew reported after
the tree was 189 ps between the reset synchronizer and a cipher clock gate.

The scan shift simulation (``make scan-shift``, Icarus) flushed its pattern
through all 24 chains of the stitched placed netlist of P5, with the length
and polarity of each chain as the chain file gives them:

.. code-block:: text

   SCAN SHIFT PASS: 24 chains, 11279 flops, 1004 shift cycles
