.. ----------------------------------------------------------------------------
.. r3_first_signoff.rst    First sign-off timing and layout checks on R2
.. ----------------------------------------------------------------------------

###########################
R3: First Sign-off Checks
###########################

R3 ran the sign-off command's timing and layout checks on the routed
database of R2 (``signoff run signoff/oeiras_xsf.toml --only
timing,placement,macros,grid,routing -D work=flow_route -j 8``). The
function, logic, power, drop and deck groups were not run. Its results:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 23 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  macros       11 of 11 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 328 s
   FAIL  electrical   16 of 31 items passed, 331 s
   FAIL  slack        93 of 108 items passed, 332 s
   PASS  corners      20 of 20 items passed, 332 s
   PASS  routing      6 of 6 items passed, 560 s

Setup is met in every mode at every corner with extracted parasitics, the
derates and the uncertainty. The worst clk paths in func and bist are given
in the following table (the worst, at SS, is an ingress record register).

======  =========  =========  =========
Mode    SS (ps)    TT (ps)    FF (ps)
======  =========  =========  =========
func    +9.3       +134.1     +178.8
bist    +9.3       +134.1     +178.8
======  =========  =========  =========

The misses have three causes, each for the next pass:

* Slew. scan_mode reaches about 2,500 pins with no buffer (25.4 ns at SS),
  because the implementation SDC holds it at 0 by case analysis, so repair
  treats its net as a constant. It must be left free there, as scan_en is.
* Hold at the scan_in ports in func and bist (-23.6 ps at SS, 208
  endpoints): the ports' minimum delay is 0 against a clock that arrives
  about 300 ps late at the first flops, and the flow's hold repair saw those
  paths with scan_en held in the mode SDCs only.
* Hold in shift and capture between the TAP's run bit and its clk
  synchronizer (-196.5 ps at SS, 209 endpoints in all): the two clocks are
  timed together there, and the flow SDC treats them as asynchronous, so the
  crossing and the chain links between the clocks got no hold repair.

The clock check failed on port-register skew in func, bist and jtag: at SS
24 of 1,173 port registers lie more than 47.2 ps from the mean arrival
(worst 65.2 ps, a write-data register of u_data_stage.u_bank2_hi), and one
at TT. The constrained, exceptions and sdc checks passed on the routed
database, and the whole run took 17 minutes. Each miss stands in
signoff/pending with its figure.
