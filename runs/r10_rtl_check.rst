.. ----------------------------------------------------------------------------
.. r10_rtl_check.rst    The rtl check against the lockup latches
.. ----------------------------------------------------------------------------

#########################################
R10: The rtl Check and the Lockup Latches
#########################################

Since R9 the sign-off command's rtl check, which proves the final netlist
against the RTL with scan_en at 0, has failed on the final database while
equiv between the synthesized and the final netlist passes and every bench
run passes on the final netlist. R10 rebuilt the database from the same
inputs as R9 (commit 1048257, ten threads) and ran the check alone on
copies of its stage databases, each under its own ``--out``:

.. code-block:: text

   signoff run signoff/oeiras_xsf.toml --only rtl -D work=rtl_bisect -D variant=STAGE --out build/signoff/rtl_STAGE

The stages were the placed database (3_place.odb), the database after the
clock tree (4_cts.odb), and the same tree database with the 82 scan lockup
latches taken out by a short odb script (each latch's Q loads moved to its
D net, then the latch destroyed).

======================================  ==================  ===============
Database                                [[retimed]] names   rtl
======================================  ==================  ===============
4_cts.odb                               as at R9            open, 3 of 6
4_cts.odb without lockup latches        as at R9            open, 3 of 6
3_place.odb                             seven added         pass, 7 of 7
4_cts.odb                               seven added         open, 3 of 6
4_cts.odb without lockup latches        seven added         pass, 7 of 7
======================================  ==================  ===============

On the tree database the command reports:

.. code-block:: text

   OPEN  rtl          3 of 6 items passed, 249 s
           fail outputs: 16 of 297 outputs differ from the RTL: m_data_tkeep[0], ...
           fail registers: 5840 of 11247 registers' next states differ from the RTL: m_data_tkeep, ...
           fail macros: 30 of 1510 macro inputs differ from the RTL: u_data_stage.u_bank2_hi.u_macro/addr_in[0], ...
           note: 157 registers of the final netlist have no partner: _139106_, _139107_, ...

and its list of points calls the 16 outputs and 30 macro inputs
"unmatched", not different. Without the latches:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 276 s
           note: compared only with scan_en = 0
           note: not a full proof: 35 of 35945 compare points rest on 20000 random cycles

Diagnosis
=========

Two causes overlap. The seven registers that R9's synthesis recodes
(bist256, bist64, u_cipher.pipe_to_meta, u_cipher.pipe_valid,
u_ingress.bank_next_q, u_mbist.address, u_mbist.settle_count) have no
partner by name, and without them under [[retimed]] even the database
without latches fails. With them named, the only difference between the
failing and the passing database is the 82 DLLx1 latches, which lie on
the scan path only, between a flop's output and the next flop's scan
input. With scan_en at 0 they drive nothing that the function reads, yet
the check then pairs 157 final registers with nothing. Holding scan_mode
at 0 in a try on R9's database changed nothing. The specification requires the
latches wherever a chain crosses clocks or top-level branches, so the
design keeps them.

Fix and what stands in
======================

The seven names stay under [[retimed]]. The check stays open in
signoff/pending under a reason that starts with 'tool:', after the three
attempts above (the names, scan_mode held at 0, and this bisection). In
its place stand equiv between the synthesized and the final netlist, the
rtl check on the placed database, and the bench runs on the final netlist
(gatesim), all in the sign-off run of record.
