.. ----------------------------------------------------------------------------
.. b1_bench.rst    First testbench runs on the full RTL
.. ----------------------------------------------------------------------------

###########################
B1: Testbench Findings
###########################

The testbench was written from the interface and design specifications
alone. Its first run on the full RTL passed seven of twelve runs:

.. code-block:: text

   +test=resets +seed=3   FAIL  cycle 8650: first access after trst_n, IDCODE read 0005f001
   +test=reset_cdc ...    FAIL  cycle 430: port active in reset, tready 11 at the 3rd edge after rst_n fell
   +test=mbist            FAIL  cycle 20547: s_data transfer while inputs are closed for BIST
   +test=tap              FAIL  cycle 888: IDCODE read 0005f001

Three causes were found and fixed:

* The IDCODE value and its field table disagreed in the interface
  specification. The fields (version 0, part 16'h005F, manufacturer
  placeholder) were kept and the value corrected to 32'h0005_F001 in the
  specification and the bench.
* Both tready outputs and both tvalid outputs came from flops that the
  synchronized reset clears one edge late, so a beat could be taken at the
  edge at which the units were reset. The four handshake outputs are now
  masked by the synchronized reset, which meets the rule that no port
  transfers while the logic behind it is in reset.
* The tck to clk synchronizer of the MBIST run bit was reset by rst_n, so
  after a core reset with run held the inputs opened for two cycles and took
  beats (design review R1). The synchronizer now has no reset.

After the fixes every run passed, and so did the sign-off bench check:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 82 s
   figures: bench_engines=2 bench_sector_cycles=1850

The four-state Icarus run (``make fourstate``) passed, and failed as
intended with trst_n left out (``+skip_trst``).
