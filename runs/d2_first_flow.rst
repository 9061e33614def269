.. ----------------------------------------------------------------------------
.. d2_first_flow.rst    Derivative's first full run and sign-off
.. ----------------------------------------------------------------------------

###########################
D2: Derivative, Full Run
###########################

D2 is the derivative's first run from placement to sign-off, on the outline
of the specification, section 10.3. It continued D1c's build (commit
75de6c6 for the flow inputs, which later commits did not change) with one
invocation:

.. code-block:: text

   make e3-signoff FLOW_CORES=10

It started at 03:40 UTC and ended at 06:41 UTC with exit status 2, after
3 h 1 min. It runs the detailed route of the base variant, the hold ECO of
flow/e3/eco.tcl as the variant e3, the final database and GDS, the hand-off
views, the sign-off command on signoff/oeiras_xsf_e3.toml and the
project's own scripts. The CI run of 75de6c6 (``make ci`` in a fresh clone
with an empty HOME, four flow threads, beside D2's route) passed in 53 min
44 s.

1  Route
========

The route times at ten threads are given in the following table, with the
slice's R16 for comparison. They are the router's elapsed time and peak
memory (DRT-0267).

==========================  ========  ============  ========  ============
Step                        D2 (min)  D2 peak (GB)  R16 (min) R16 peak (GB)
==========================  ========  ============  ========  ============
Base detailed route         76.3      33.6          57.3      30.2
Hold ECO route              31.0      35.5          61.7      31.8
==========================  ========  ============  ========  ============

The base route went from 36,966 violations after its first pass to 5,009
after the second and to 0, against 29,905 and 3,999 in R16. It ran beside
the CI run for its first 55 minutes, on 15 cores for 14 to 18 threads.

The hold ECO read the base's extracted wires, split six nets within 15% of
the slew limit, found 628 endpoints under its 8 ps aim and added 493 hold
buffers. It then routed 3,515 nets again: the changed nets, the nets of
1,229 unchanged cells beside changed ones, and 67 kept nets whose wire
ended on a pin at a gcell line. The router went from 9,230 violations after
its first pass to 642 after the second and to 0, without a stop on
DRT-1231. The whole stage (extraction, repair, route, its own extraction)
took 41 min, against R16's route of every signal net at 61.7 min for the
router alone. Its summary, from its own extraction:

.. code-block:: text

   ECO summary, slack over the slow and fast corners
                                 before     after
     worst setup slack (ps)        -1.9       8.5
     worst hold slack (ps)         -5.7       5.8
     cells added                    499
     buffers added                  499
     cells resized                    0
     nets routed again             3515
     route violations                 0

The repair aims at 8 ps of hold and reached it on its estimate of the new
wires, but the extraction after the route reads +5.8 ps, under the 6 ps
goal, where the slice's ECO kept 7.8 ps (R13).

2  Sign-off
===========

The sign-off command on the variant e3 read SIGNOFF FAIL with 27 checks
passed and four failed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  lvs          7 of 7 items passed, 333 s
   PASS  electrical   31 of 31 items passed, 703 s
   FAIL  slack        97 of 108 items passed, 714 s
           fail hold/func/FF: -0.006299 ns (at least 0), s_data_tdata[109] to u_ingress.data_entry1_q[109]$_DFFE_PP_/D; 173 of 25849 endpoints miss, by 0.3889 ns in all
   PASS  gatesim      24 of 24 items passed, 937 s
   PASS  drc          3 of 3 items passed, 966 s
   PASS  ir           2 of 2 items passed, 1218 s
   PASS  routing      6 of 6 items passed, 1291 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail hold_slack_ns: -0.006299 (at least 0.006)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL oeiras_xsf_e3 (not signed off): 27 passed; failed: slack, rebuilt, goals, record

The hold misses are all on input-port paths into the ingress skid
registers, 173 endpoints at FF (worst -6.3 ps) and two at TT (-0.4 ps),
the same in every mode, and one scan_en path in capture at SS (-1.3 ps).
Sign-off times the input ports from the register nearest the mean clock
arrival, which it chooses on the final wires
(``u_key_table.u_k2.rdata[114]``, 204.3 ps at FF), while the hold ECO had
repaired against the SDC of the tree step, whose reference pin
(``u_cipher.buffer_data[577]``) was chosen before routing. The ingress
register of the worst path sees its clock at 235.7 ps, 31 ps after the
reference, and its input path has only an input buffer and one gate. The
slice's ports lie within 15 ps of their mean, so the same difference did
not show there. The port-register skew of the derivative is 21.7 ps, within
the 47 ps allowed.

rebuilt failed because the derivative's committed views did not exist when
the run began; they were taken from this build afterwards. record failed
because runs/signoff.csv has no row for the derivative, which only a run
with ``--record`` writes. The hand-off step itself stopped on the LEF
check, because scripts/handoff_views.py read the die from flow/config.mk
(``FAIL  SIZE 226.8 BY 189 is not the die 219.024 by 182.52``); its
Liberty models had been written with the slice's area in the same way. The
script now takes the die from the DIE_AREA that the derivative's make
passes, and gives the slice's views unchanged (its three Liberty models
and LEF, rebuilt from R16's build, equal the committed ones byte for
byte).

The fix for the hold misses is in flow/e3/eco.tcl: the ECO loads the
placement's SDC, which has no reference pins, and reads the flow's SDC
again on the extracted wires with the tree marked as built, so that the
repair times the ports from the pin that sign-off chooses. Run D2b repeats
the ECO with it on a copy of D2's build (section 5).

3  Own scripts
==============

The project's own scripts of ``make e3-signoff-scripts`` gave:

- four-state run on the derivative's RTL: ``FOURSTATE PASS: control
  outputs known, inputs ready 4 cycles after reset``
- chain definition and scan shift: ``CHAIN DEFINITION PASS: 24 chains of
  507 to 508 flops, 12180 flops, 62 lockups``, ``SCAN SHIFT PASS: 24
  chains, 12180 flops and 62 lockups in place, 604 shift cycles``
- check_placed at the final stage: all passed, ``final utilization 56.2%
  within 55.5% to 57% (cells 12500 um2, SRAMs 10438 um2)``, SLVT 4.2% of
  89,403 cells, every link across clocks or branches through a lockup (61
  crossings), farthest flop 15.1 um from a spare group
- hand-off SDC check: ``HANDOFF SDC CHECK PASS``
- hold classes: port 0.31%, scan 0.33%, other 0.42%, macro 0, total 1.07%
  of 12,352 um2, every class within its share
- flat-top: **failed**, from the same input-port paths as the sign-off's
  hold, as in the following table (ps)
- clock reports: **failed** at TT. At SS the spread is 43.9 ps (47
  allowed) and launch after capture 9.2 ps (30 allowed), but three tree
  pins exceed 60 ps of slew at SS and one at TT, the input of
  ``clock_split_19`` (72.2 ps at SS, 70.5 ps at TT), one of the copies
  that the tree step's slew split makes. The recipe stopped at the first
  failing corner, so the FF report was not made; it now runs all three
  and fails at the end.
- ``make e3-formal``: ten of ten as expected, the four mutant proofs and
  the rule proof pass and their controls fail (format_reset mutant in 22 s,
  its control in 58 s)

======  =====  ============  ===========  ============  ===========
Corner  Mode   Hold, slice   Hold, flat   Setup, slice  Setup, flat
======  =====  ============  ===========  ============  ===========
FF      func   -6.5          -11.8        +230.6        +231.9
FF      shift  -4.0          -9.2         +734.6        +723.5
SS      func   +7.7          -2.4         +8.5          +8.5
SS      shift  +8.6          -1.5         +602.0        +586.5
======  =====  ============  ===========  ============  ===========

The flat top loses 5 to 10 ps of hold on the port nets, as in the slice
(specification, section 9.6), and on top of the input-port misses that
takes SS below zero too.

The macro clock leads at SS on the final database are 86.5 to 179.4 ps
(the clock report's table), and at FF 61.2 to 122.3 ps at the tree step.

4  Figures
==========

The figures of D2's sign-off are given in the following table, with the
slice's R16 for comparison. Slack is the worst over each mode's endpoints,
in ps.

=========================  ==========================  ==========================
Figure                     D2 (E = 3)                  R16 (E = 2)
=========================  ==========================  ==========================
Setup, func, bist, jtag    +8.5 SS, +176.5 TT,         +14.9 SS, +138.4 TT,
                           +230.7 FF                   +197.8 FF
Setup, shift               +603.2 SS                   +614.1 SS
Setup, capture             +266.5 SS                   +297.0 SS
Hold, func, bist, jtag,    +7.5 SS, -0.4 TT, -6.3 FF   +18.4 SS, +13.1 TT,
shift                                                  +6.9 FF
Hold, capture              -1.3 SS, -0.4 TT, -6.3 FF   +25.3 SS, +13.1 TT,
                                                       +6.9 FF
Placed cells               89,403                      77,085
Cell area (um2)            12,352                      10,793
Routed utilization         56.2%                       56.2%
Power at workload          108.0 mW (clock 17.9,       99.0 mW (clock 16.4,
                           SRAMs 54.8)                 SRAMs 54.8)
Static IR at workload      1.09% VDD, 1.03% VSS        1.13% VDD, 1.07% VSS
Port-register skew         21.7 ps                     15.0 ps
Worst slew, capacitance    281.8 ps SS, 15.3 fF        282.6 ps SS, 15.0 fF
Wire length                630,211 um                  548,601 um
Hold buffers (own script)  1.07% of cell area          1.24%
Scan                       24 chains of 507 and 508,   24 chains of 469 and 470,
                           62 lockups                  50 lockups
=========================  ==========================  ==========================

The power figures are estimates, because the SRAMs have typical-only
views. Setup keeps +8.5 ps at SS against +14.9 ps in the slice.

5  D2b: hold ECO with the SDC read again
========================================

D2b repeats the hold ECO with the fixed flow/e3/eco.tcl on a copy of D2's
build, from D2's routed base database (``make e3-final`` with the copy as
E3_WORK, ten threads). Read from the right reference pin, the base's worst
hold is -18.0 ps, not -5.7 ps. The repair found 826 endpoints under its 8
ps aim and added 1,077 hold buffers, and 5,678 nets were routed again
(2,177 unchanged cells beside changed ones, 66 kept nets under the gcell
rule). The router went from 10,231 violations to 652, 295 and 0, in 29.2
min at a peak of 35.8 GB. The ECO's summary:

.. code-block:: text

   ECO summary, slack over the slow and fast corners
                                 before     after
     worst setup slack (ps)         4.3      10.5
     worst hold slack (ps)        -18.0       6.3
     cells added                   1083
     buffers added                 1083
     nets routed again             5678
     route violations                 0

The sign-off command's slack and electrical groups on D2b's final database
(``signoff run signoff/oeiras_xsf_e3.toml -D work=flow_e3_d2b --only
slack,electrical,goals``) passed, and the goal hold_slack_ns passed with
+7.2 ps; the other goals had no figures in a run of these groups only:

.. code-block:: text

   PASS  electrical   31 of 31 items passed, 522 s
   PASS  slack        108 of 108 items passed, 525 s
   figures: period_ns=0.943 setup_slack_ns=0.010546 hold_slack_ns=0.007204

The slack by mode and corner is given in the following table (ps).

=========================  =========  =========  =========
Mode                       SS         TT         FF
=========================  =========  =========  =========
func, bist, jtag: setup    +10.5      +146.2     +208.2
func, bist, jtag: hold     +10.7      +14.0      +7.2
shift: setup, hold         +603.1,    +688.0,    +737.3,
                           +25.9      +14.0      +7.2
capture: setup, hold       +244.0,    +420.5,    +512.0,
                           +19.7      +14.0      +7.2
=========================  =========  =========  =========

The worst slew is 270.9 ps at SS. The other groups of the sign-off, the
own scripts were not run on D2b in this session, except the hand-off
views and make flat-top. ``make e3-handoff`` with the copy as E3_WORK
passed, with the LEF check at 0 faults and the Liberty arc check at 0
faults (74 on D2's views at FF, from its hold misses), and its Liberty
models are the ones committed under handoff/e3. ``make flat-top`` on
D2b's views passed (``FLAT TOP PASS``), as in the following table (ps).

======  =====  ============  ===========  ============  ===========
Corner  Mode   Hold, slice   Hold, flat   Setup, slice  Setup, flat
======  =====  ============  ===========  ============  ===========
FF      func   +7.2          +7.2         +208.0        +208.7
FF      shift  +7.2          +7.2         +734.6        +723.5
SS      func   +10.7         +10.7        +10.5         +10.5
SS      shift  +26.9         +26.9        +602.5        +586.6
======  =====  ============  ===========  ============  ===========

The clock tree is D2's, since the ECO keeps every clock wire, so its pin
at 70.5 ps at TT stays. D2b is not a release run: the release of 1.3
must rebuild it in one ``make e3-signoff`` from a fresh clone.
