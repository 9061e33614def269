.. ----------------------------------------------------------------------------
.. m1_mutants.rst    Mutants and coverage of the testbench
.. ----------------------------------------------------------------------------

###########################
M1 to M3: Mutants
###########################

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. Coverage needs 90% of the
RTL's lines and branches. M1 ran on the first passing bench:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 163 s
   FAIL  mutants      1 of 2 items passed, 359 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The control draw passed. Of the eight survivors of the first draw, two fell
to new tests in M2:

* A compare constant in the metadata ring's zero-word marks (a 64-byte
  entry that ends inside its first word). The errors run now fills the ring
  and then sends short 64-byte entries that land on every ring position,
  with a 7-word period, because a 4-word period let an earlier wrong mark
  hide the missing one.
* A constant in the TAP's Capture-DR decode, which moved the status capture
  one edge early. The tap run now stops tck for 8,000 clk cycles during
  BIST, restarts it and captures the status at the first legal edge.

The surplus-metadata and full-rate ring tests added with them caught
nothing new but stay in. M2 reads:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
         control: 100 % (at least 70), 20 of 20 caught

The six survivors of the all-modules draw are open in signoff/pending.

=====  ========================  ================================================
No.    Place                     Why no test at the ports catches it
=====  ========================  ================================================
3      rtl/oeiras_xsf.sv:70      Changes the reset bypass of scan_mode = 1 only
7      rtl/xsf_sram_256x64.sv:31 One address bit inverted on every functional
                                 access of one macro, so reads and writes agree
14     rtl/xsf_key_table.sv:71   Reset value of the sector size of a format entry
                                 that is invalid until it is written whole
18     rtl/xsf_mbist.sv:91       The settle counter is also cleared on every path
                                 into the settle state
19     rtl/xsf_ingress.sv:822    The writer's sector count while it drops surplus
                                 metadata, which the dropping mode never reads
22     rtl/xsf_meta_stage.sv:137 A term of the ring's write-buffer control that
                                 the ring's ready signal holds at 0
=====  ========================  ================================================

The reasons for 7, 14, 18, 19 and 22 come from reading the RTL; the tool's
own proofs of them timed out, so they stay survivors. A new draw
(``--seed``) was not tried.

M3 answered survivor 3 with a better test. The mutant holds the whole core
in reset while scan_mode is 1, not only one bank. The resets run now sets
scan_mode to 1 with the slice idle, checks that both tready outputs stay
high while rst_n is high, pulses rst_n and checks that the core follows it
directly, then returns to functional mode and checks the post-reset state
with traffic (an undefined format, an unloaded slot, a slot revalidated by
its flags). It failed with 17 errors on a copy of the RTL with the mutation
and passes on the RTL. The run of ``signoff run --only
design,bench,coverage,mutants`` at commit 61c8828 read:

.. code-block:: text

   PASS  design       14 of 14 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 299 s
   PASS  bench        16 of 16 items passed, 299 s
   OPEN  mutants      1 of 2 items passed, 697 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Lines and branches are covered at 98.9% each. The five remaining survivors
were each run again on the tool's mutated netlist with 42 runs of other
seeds and tests, and all passed, which agrees with the reasons in the table
above. They stay open in signoff/pending, one mutant short of the bar.
