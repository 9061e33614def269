.. ----------------------------------------------------------------------------
.. r19c_rtl_check.rst    The rtl check on R19's databases
.. ----------------------------------------------------------------------------

#####################################
R19c: The rtl Check on R19's Netlists
#####################################

The sign-off rtl check failed on R19's and R19b's final netlists while
equiv, the bench on the netlist and gatesim passed. R19c is a set of
``signoff run signoff/oeiras_xsf_e3.toml --only rtl`` runs, each with its
own ``--out``, on the databases of R19 (commit 045dc9a, RTL of release
1.5) and of release 1.4 rebuilt to its base route (commit 25e73bf), to
find where the failure starts. A database other than the final one was
given to the check as a variant folder whose 6_final.odb links to it
(``-D variant=...``).

The failure
===========

On R19's final netlist the check reported:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed
           fail outputs: 16 of 297 outputs differ from the RTL: m_data_tkeep[0], ...
           fail registers: 6109 of 12150 registers' next states differ from the RTL: m_data_tkeep, ...
           fail macros: 30 of 1510 macro inputs differ from the RTL: u_data_stage.u_bank2_hi.u_macro/addr_in[0], ...
           note: 162 registers of the RTL have no partner: u_cipher.load_state[2], u_cipher.block_count[8],
                 u_cipher.pipe_valid[2], u_cipher.pipe_to_meta[2], u_mbist.state[2] and 157 more

Where it starts
===============

The following table gives each run, the RTL and the netlist it compared,
and its verdict on the check alone. Runs Q, R, S and T ran after R20.

=====  ==================  ==========================================  =================================================
Run    RTL                 Netlist                                     rtl check
=====  ==================  ==========================================  =================================================
A      release 1.4         release 1.4, base route                     pass, 35 of 38,652 points on random runs
A3     release 1.4         release 1.4, base route, seed 3             pass, the same
A7     release 1.4         release 1.4, base route, seed 7             pass, the same
B      release 1.5         release 1.4, base route                     pass, 6,143 of 38,163 points on random runs
F      release 1.4         R19, final                                  pass, 6,143 of 38,163 points on random runs
C      release 1.5         R19, final, seed 7                          fail, as above (138 registers without partner)
I      release 1.5         R19's synthesized netlist (1_synth.odb)     pass, 35 of 38,648 points on random runs
J1     release 1.5         R19, placed (3_place.odb)                   pass, 35 of 38,648 points on random runs
J2     release 1.5         R19, tree step (4_cts.odb)                  fail, as above
J3     release 1.5         R19, base route (5_route.odb)               fail, as above
K      release 1.5         J2 without the hold buffer on rst_n         fail, as above
N      release 1.5         J2 with its 1,078 hold buffers bypassed      fail, as above
O      release 1.5         J2 with its 65 lockup latches bypassed      fail, as above (138 registers without partner)
P      release 1.5         J2 with 870 tree buffers bypassed and 434   fail, as above
                           clock loads removed
Q      release 1.5         J2 with all three classes of N, O and P     fail, as above (138 registers without partner)
                           taken out
R      release 1.5         Q with the nine TAP scan-mux inputs that    fail, as above (138 registers without partner)
                           the tree step restitched set back
S      release 1.5         J1 with tck's inverter renamed as in J2     pass, 35 of 38,648 points on random runs
T      release 1.5         R20's final, every net and cell named        fail, as above
                           _N_ by synthesis renamed syn_net_N and
                           syn_cell_N
M      release 1.5         J2, with scan_mode = 0 held beside scan_en  pass, 35 of 38,652 points on random runs
=====  ==================  ==========================================  =================================================

Runs B and F pass although the RTL and the netlist differ in what
MBIST_STATUS shows after a new request, because no random run completes
a March C- run. The synthesized netlist of I is byte for byte that of
R19 (the same md5 for 1_2_yosys.v, 3_place.odb and 4_cts.odb in R19 and
in R20, a later clone of the same RTL).

At the check's default draw it therefore passes on R19's placed netlist
and fails from the tree step on. Record R20b later ran the check under
other draws (--seed N): R20's final netlist passes under four of eight
and R19's placed netlist fails under one of six, so the tree step is not
the cause. Against the placed netlist the tree step adds only cells:
1,078 hold buffers, 679 clock buffers, 434 clock loads, 64 lockup
latches, 16 macro clock repeaters, 10 macro clock buffers, 12 clock split
buffers, 6 delay buffers and 2 trunk buffers, and it replaces one
inverter on tck by a copy of itself.
No cell changes its function, and none of these classes alone brings
the failure: with the hold buffers, the lockup latches or the tree
buffers and loads taken out of J2's database again (runs N, O and P,
edited in OpenROAD), the check still fails. With all of them taken out
and the nine TAP scan-mux inputs that the tree step restitched set back
(run R), J2's database differs from J1's in no input connection but the
SI of one flop behind a lockup latch that J1 already had, and in the
name of tck's inverter and of the nets around the removed cells, and the
check still fails; renaming the inverter alone in J1 (run S) does not
make it fail. Nor is it a clash between the netlist's numbered names
and those that the check gives the RTL's nets: with all of them renamed
in R20's final database (run T) the check fails as before. The same run's sign-off equiv proves the
final netlist equal to the synthesized one (297 of 297 outputs, 12,184 of
12,184 registers' next states, 1,510 of 1,510 macro inputs), and run I
finds the synthesized netlist equal to the RTL. With scan_mode held at
0 as well (run M) the check proves the tree-step netlist.

Diagnosis
=========

The failing runs start by finding no partner for the registers that
synthesis recoded or merged (the one-hot u_mbist.state and
u_cipher.load_state, the merged bank addresses and tkeep bits), which
[[retimed]] lists. Their random runs then start those registers from
unrelated values, and the divergence spreads through the datapath. That
the check fails on a netlist which its own equiv proves equal to one on
which it passes is a fault of the check, so it is listed in
signoff/pending as a 'tool:' row, and the check is left as it is
configured (scan_mode free).

A stand-in: make cosim
======================

``make cosim`` (tests/cosim, with cell models written from the kit's
Liberty by scripts/cell_models.py) simulates the RTL and the hand-off
netlist side by side in Verilator from random inputs with scan_en and
scan_mode at 0, and compares all 297 outputs other than scan_out every
cycle. On R19's hand-off netlist:

.. code-block:: text

   cosim: 1920000 cycles, 464320 m_data beats, 5285 m_meta beats, 0 mismatching cycles
   cosim: 96 of 96 runs pass

``make cosim-fault`` turns the output buffer of m_data_tvalid into an
inverter, and all 6 of its runs fail, as they must.

Not covered
===========

The co-simulation does not compare scan_mode = 1 behaviour. In a trial
outside make with scan_mode random, tdo differed between the RTL and
both release 1.4's and R19's netlists for a few cycles after a change of
scan_mode, and that difference was not diagnosed. The scan-mode checks
that stand are the scan shift simulation, the locked bench's scan-mode
port tests and sign-off's equiv, which leaves scan_mode free.
