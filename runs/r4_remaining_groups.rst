.. ----------------------------------------------------------------------------
.. r4_remaining_groups.rst    Function, logic, power and deck groups on R2
.. ----------------------------------------------------------------------------

###############################
R4: Remaining Sign-off Groups
###############################

R4 ran the groups that R3 left out on the routed database of R2 (commit
9cefd93), with ``signoff run signoff/oeiras_xsf.toml --only
gatesim,size,equiv,rtl,structure,crossings,antenna,power,ir,drc,lvs -D
work=flow_route -j 6``. It took 20 minutes. Its results:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   FAIL  structure    4 of 6 items passed, 46 s
   FAIL  crossings    4 of 8 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 273 s
   PASS  power        4 of 4 items passed, 712 s
   PASS  gatesim      24 of 24 items passed, 865 s
   FAIL  ir           0 of 2 items passed, 987 s
   PASS  drc          3 of 3 items passed, 1113 s
   FAIL  rtl          3 of 6 items passed, 1176 s

Gatesim passes every bench run on the synthesized and the final netlist,
the MBIST run through the TAP and the stuck-macro run included, so BIST
passes on the final netlist of R2. Power on the workload run is 99.9 mW, of
which the macros' Liberty views give 54.8 mW (estimate). DRC ran on 88 of
the die's 437 windows and found nothing beyond the rules that stock blocks
break. LVS traced the GDS's metal and vias to the cells' pins, since the
kit has no LVS deck.

Four checks failed, with these causes and fixes:

* structure: the 38 DLLx1 lockup latches and the constant ``m_meta_tkeep``
  (all ones on every beat, as doc/interface.rst states) were not listed.
  Both are now under ``[[allow]]`` with their reasons.
* crossings: the five crossings (reset synchronizer, trst_n release, run
  bit, done flag and the pass bits loaded under the synchronized done) had
  no entries, and in capture mode rst_n reaches every register through the
  reset bypass. Entries were added, the bypass as an "other" scheme in
  shift and capture. A rerun on the same database passed (13 of 13 items,
  141 s).
* rtl: flat synthesis merged equal registers (the address and enables of
  the two macros of a bank, tkeep bits that always agree) and recoded small
  state machines and pointers, so 108 RTL registers had no partner by name
  and the registers fed by them could not be compared. They are now listed
  under ``[[retimed]]``. A rerun passed, with 35 of 35,942 compare points
  resting on 20,000 random cycles.
* ir: the static drop at workload power was 12.1% on VDD (84.8 mV, at a
  bank read register) and 5.6% on VSS, against 2.4%. The drop was 38 mV
  even under a bump and grew smoothly towards the south macro row. The EM
  report shows up to 12.9 mA in one M9 segment and 6.4 mA in M8, which on a
  1.6 um strap at 0.4 ohm a square accounts for most of it. M9 now carries
  a bus of four 1.8 um straps under each bump column (2 um is the deck's
  maximum width) and M8 a strap every 12.5 um for each net, and each bump
  feeds all four straps of its bus.

The following table gives the figures before and after the fixes of the
checks that were rerun on R2.

===========  =================  ================
Check        R4                 After the fix
===========  =================  ================
structure    FAIL (2 items)     PASS, 7 of 7
crossings    FAIL (4 items)     PASS, 13 of 13
rtl          FAIL (3 items)     PASS, 7 of 7
ir           12.1% VDD          not rerun on R2
===========  =================  ================

The drop of the new grid is measured on the next routed database.
