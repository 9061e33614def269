# Oeiras-XSF

Oeiras-XSF is one slice of a storage DPU's host-write path. It encrypts
sectors of 512 or 4,096 bytes with XTS-AES-256 (IEEE Std 1619) and converts
them between the separated and the interleaved (extended-LBA) metadata
layouts, with 8, 16 or 64 bytes of metadata a sector. Data and metadata
arrive on a 128-bit and a 64-bit AXI4-Stream and leave on a matching pair.
It has AES-256 round engines on one on-the-fly key expander, a tweak unit,
64 key slots and ten SRAM macros, full scan, an IEEE 1149.1 TAP and March
C- memory BIST. It is built in SystemVerilog and hardened flat on ASAP7
with the OpenROAD flow scripts at 943 ps (1.06 GHz).

The head builds release 1.5: the three-engine derivative `oeiras_xsf_e3`,
which carries the DPU's 210 Gb/s from eight blocks, in the outline and
with the pins of the two-engine slice of release 1.2, so that it takes the
slice's slot in the DPU's floorplan unchanged (Oeiras-XSF Specification,
section 11). Release 1.5 is release 1.4 laid out again with two defects
mended: MBIST_STATUS no longer shows an earlier run's result after run is
written again, and rst_n is timed and hold-repaired as a clk input in
shift and capture.
The slice (releases 1.0 to 1.2) and the derivative in its own outline
(release 1.3) are rebuilt from their commits.

![Routed derivative, release 1.5](runs/r20_routed.png)

The picture shows the routed derivative of release 1.5 (run R20): the die
and core outlines, the three data banks in the south row and the metadata, key and
egress macros in the north row, the standard cells in the corridor between
them, and the M8 and M9 supply mesh (signal wires left out). It is drawn
by `make layout-png`, as were the slice of release 1.1 (run R13,
[runs/routed.png](runs/routed.png)), the derivative of release 1.3 (run
R17, [runs/e3_routed.png](runs/e3_routed.png)) and that of release 1.4
(run A4, [runs/r18_routed.png](runs/r18_routed.png)).

## Releases

| Release | Commit | Design | Release run | How it is rebuilt |
|---|---|---|---|---|
| 1.0 | a6953f5 | slice, two engines, revision 0, base variant | R11 ([runs/release_1_0.rst](runs/release_1_0.rst)) | fresh clone of a6953f5, empty build folder, `make signoff FLOW_CORES=10` |
| 1.1 | 51eaaa6 | slice with the hold ECO (eco variant) | R14 ([runs/release_1_1.rst](runs/release_1_1.rst), [runs/r14_release.rst](runs/r14_release.rst)) | the same at 51eaaa6 |
| 1.2 | 324ee11 | slice, revision 1 in metal only on the spare cells (metal variant) | R16 ([runs/release_1_2.rst](runs/release_1_2.rst), [runs/r16_release.rst](runs/r16_release.rst)) | the same at 324ee11 |
| 1.3 | aa8d3a1 | derivative `oeiras_xsf_e3`, three engines, outline of its own (226.800 x 189.000 um) | R17 ([runs/release_1_3.rst](runs/release_1_3.rst), [runs/r17_release.rst](runs/r17_release.rst)) | fresh clone of aa8d3a1, empty build folder, `make e3-signoff FLOW_CORES=10` |
| 1.4 | 66ce246 | derivative with its area recovered, in the slice's outline (219.024 x 182.520 um) and pins | R18 ([runs/release_1_4.rst](runs/release_1_4.rst), [runs/r18_release.rst](runs/r18_release.rst)) | fresh clone of 66ce246, empty build folder, `make signoff FLOW_CORES=10` (`make e3-signoff` is the same target) |
| 1.5 (not signed off) | 4249b0f (R20's flow inputs) | release 1.4 with the MBIST status cleared at the request and rst_n timed as a clk input in shift and capture | R20 ([runs/r20_release.rst](runs/r20_release.rst)); R19, R19b, R19c before it, R20b (rtl check draws) after it | fresh clone of the head, empty build folder, `make signoff FLOW_CORES=8` |

Each release run was one make from a fresh clone of its commit with an
empty build folder, followed by `signoff run --release` on its build. For
releases 1.1 to 1.4 both read **SIGNOFF PASS**. Release 1.0 is not signed
off: its make read SIGNOFF OPEN with the rtl check pending, and its
`--release` run read SIGNOFF FAIL on that check (release 1.0 record),
which release 1.1 closed. Since release 1.4 the head holds one design: rtl/ is revision 1 with
three engines and the composite-field S-box, the bench is the locked
release 1.0 testbench under tb/ with revision 1's patch eco/tb.patch
(applied to a copy under build/bench_src), and the patches and variants
of the earlier releases are gone from the head. Releases 1.0 to 1.3 are
therefore rebuilt only from their own commits. Fresh clones of 324ee11 and
aa8d3a1 were built through the floorplan beside run A4 and gave R16's and
R17's floorplan databases with the same hash (A1 to A4 run record,
section 5); their later stages were not rebuilt at this release.

Revision 1 (release 1.2 on) changes two things at the ports against
releases 1.0 and 1.1 (Oeiras-XSF Interface, sections 5 and 7.1):

- A sector whose slot has Encrypt metadata set while its format has 8-byte
  metadata leaves as in revision 0, with its protection information in
  clear, and with its error flag set. The flag follows the format and slot
  flags that the sector's packet started with.
- IDCODE reads 32'h1005_F001: version field 1, against 0 in releases 1.0
  and 1.1.

Release 1.4 changes nothing at the ports of release 1.3: the same ports,
registers, TAP map and IDCODE, the same 12,180 flops and the same cycles
(1,262 for a 4,096-byte sector with 64 encrypted metadata bytes). What it
changes (Oeiras-XSF Specification, section 11):

- The AES S-box is computed in GF((2^4)^2) instead of read from a table
  (rtl/xsf_sbox.sv). An SBY proof shows it equal to release 1.3's table
  for every input (tests/formal/sbox), and its control fails.
- ABC maps for area instead of delay (flow/config.mk), which also gave
  shorter paths on the new S-box.
- Every signal pin is placed where release 1.2's LEF has it
  (flow/slice_pins.txt, written by scripts/lef_pins.py), and
  `make pin-check` holds the hand-off LEF to release 1.2's.
- The tree step gives a clock gate a stronger cell (ICGx3 to ICGx5) when
  its loads' slew exceeds the split's target, and the clock reports judge
  the 60 ps budget at SS, TT and FF.
- The hold ECO on the routed database is flow/eco.tcl, which routes only
  the changed nets and those under the DRT-1231 rule.

Release 1.5 changes two things against release 1.4 (Oeiras-XSF Design
Review, section 7):

- The MBIST controller clears done and the pass bits when it takes a run
  request, rather than when March C- starts after the drain, so that
  MBIST_STATUS never reads done = 1 with an earlier run's pass bits after
  run is written again (Oeiras-XSF Interface, sections 7.2 and 8). A
  cancel leaves done and the pass bits 0. The locked testbench's mbist
  run checks it, and fails on release 1.4's RTL with "done of the earlier
  run".
- rst_n is a clk input in shift and capture, with the scan ports' budget
  and a minimum of 0 (flow/constraints/reset_scan.sdc), and the
  implementation constraints take it like scan_en, so its hold is checked
  and repaired. func, bist and jtag keep it asynchronous
  (flow/constraints/reset_async.sdc). The hand-off SDC files, the
  sign-off's crossing reason and its budget follow.

The hold ECO (flow/eco.tcl) also gives the cells of paths within 3 ps of
failing setup on the base's extracted wires their SLVT twins, and a stage
of its own (flow/eco_vt.tcl) does the same within 5 ps on the wires that
the ECO laid, since the ECO's repair times its new cells on wire loads.
Cells near the hold margin and every clock-net driver keep their
threshold. In R20 that took setup at SS from -6.6 ps after the ECO's
route to +2.4 ps, with 9 cells swapped and hold unchanged.

## Release 1.5 results

Release 1.5 is laid out and not signed off. Run R20 built it in one make
from a fresh clone (a1faa3f, advanced to 4249b0f before the make's first
stage; runs/r20_release.rst). Its sign-off passed every check but rtl,
which is open as a fault of the check (runs/r19c_rtl_check.rst,
runs/r20b_rtl_seeds.rst), and the slack and rebuilt rows that only
needed R20's results to close. Figures are R20's sign-off and own
scripts, and the rtl check's draws are run R20b's on R20's build.

| Target | Specification | Release 1.4 (R18) | Release 1.5 (R20) | State |
|---|---|---|---|---|
| MBIST_STATUS after run is written again | done 1 only for the requested run (Interface, section 7.2) | done 1 with the earlier run's pass bits until the drain ends | done 0 until the requested March C- completes; bench mbist and gatesim 24 of 24 pass, release 1.4's RTL fails the bench step | met |
| rst_n hold in shift and capture | checked and met at every corner | not checked (hold false path); -16.5 ps at FF in capture when timed on release 1.4's rebuilt base route | +18.3 ps at FF in capture, 0 of 1,932 endpoints below 0 (flow/report_port_hold.tcl); every hold item of sign-off met | met |
| Core clock at SS | 943 ps | +36.8 ps | +2.4 ps (func, bist, jtag), capture +269.8 ps, shift +614.5 ps | met |
| Hold at every corner | no violation, 6 ps goal | +7.2 ps FF, +14.6 ps TT, +18.2 ps SS | +7.1 ps FF, +14.1 ps TT, +8.6 ps SS | met |
| Cells without taps (own goal) | 10,530 to 11,099 um2 | 10,908 um2 | 10,925 um2 (goals 10 of 10), 75,825 placed cells, SLVT 10.2% | met |
| Power at workload (TT), IR | reported; 2.4% | 99.6 mW; 1.13% | 100.1 mW; 1.15% (8.08 mV) | estimates; met |
| rtl check | proved or random runs agree | pass | open, 'tool:' row: on R20's final netlist the verdict changes with the check's random draw, fail at the default draw and seeds 2, 5, 7, pass at seeds 1, 3, 4, 6 (R20b); equiv proves the final netlist equal to the synthesized one; make cosim (RTL and final netlist side by side, functional mode) passes 96 of 96 runs | open |
| Own scripts | every script passes | pass | pass (four-state, scan shift with 65 lockups, check_placed, pin-check, hand-off SDC, hold classes 1.11%, flat top FF func +4.1 ps flat against +6.8 ps alone, clock reports 0 of 13,486 pins over 60 ps, formal 12 of 12, cosim) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | make: SIGNOFF FAIL, 27 passed, slack failed only on its stale pending row, rtl and rebuilt open; `signoff run --release` on R20's build at 12d54c2: SIGNOFF FAIL, 30 passed, rtl failed (its 'tool:' row is open) | open |

## Targets and results

The following table gives the targets of releases 1.2 to 1.4, the last
signed-off layouts. The figures of the slice are those of run R16 (release 1.2, commit
324ee11), of the derivative of release 1.3 those of run R17 (commit
aa8d3a1) and of release 1.4 those of run R18 (commit 66ce246, stage
databases with A4's hashes), from the sign-off command and the project's
own scripts, unless a cell names another run. Figures that rest on the
typical-only SRAM views are estimates. The State column gives the three
in that order.

| Target | Specification | Slice, E = 2 (R16) | Derivative 1.3 (R17) | Derivative 1.4 (R18) | State |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV and 30 ps uncertainty | 943 ps | worst +14.9 ps (func, bist, jtag), shift +614.1 ps, capture +297.0 ps | worst +4.6 ps (func), shift +604.0 ps | worst +36.8 ps (func, bist, jtag), shift +608.4 ps, capture +216.0 ps | met; met; met |
| Hold at every corner | no violation | worst +6.9 ps at FF, +13.1 ps at TT, +18.4 ps at SS | worst +7.3 ps at FF | worst +7.2 ps at FF, +14.6 ps at TT, +18.2 ps at SS | met; met; met |
| Hold margin for the top (own target, Oeiras-XSF Specification, section 9.6) | 6 ps alone at every corner and mode; flat top not negative | +6.9 ps; flat (make flat-top) +6.3 ps in func at FF | +7.3 ps; flat +7.0 ps in func at FF | +7.2 ps (sign-off goal); flat +5.0 ps in func and +6.5 ps in shift at FF, against +7.4 and +7.5 ps alone in the same script | met; met; met |
| TCK | 20 ns, asynchronous | met in every mode | met in every mode | met in every mode | met; met; met |
| Slew, capacitance, fanout | Liberty and SDC limits | worst slew 282.6 ps (SS), 284.0 ps (FF) of 320 ps; 15.0 fF of 23.0 fF | 298.8 ps (SS), 279.6 ps (FF); 15.1 fF | 298.9 ps (SS), 310.5 ps (FF); 15.2 fF (electrical, 31 of 31) | met; met; met |
| Port-register skew | 5% of the period (47.2 ps) | 15.0 ps at most | 25.5 ps at most | 20.5 ps at most | met; met; met |
| Clock tree pin slew (own budget, Oeiras-XSF Specification, sections 6 and 11.4) | 60 ps (at TT until 1.3, at SS, TT and FF in 1.4) | 0 pins over at SS, TT and FF | 0 over at TT (worst 48.8 ps); 2 over at SS (70.9 and 70.3 ps on engine 0's gate net) | 0 of 13,418 over at any corner; worst 53.2 ps at SS, 43.6 ps at TT, 43.4 ps at FF | met; met (at TT), 2 pins over 60 ps at SS; met |
| Throughput | sector_cycles x engines / 3 at most 1,340 | 1,850 x 2 / 3 = 1,233 | 1,262 x 3 / 3 = 1,262 | 1,262 x 3 / 3 = 1,262 (bench) | met; met; met |
| Block latency | at most 30 cycles | by the schedule | unchanged | unchanged: same flops and stages, the S-box proved equal | met |
| Cells | about 50,000 | 77,085 placed | 89,834 placed (89,304 after synthesis) | 75,859 placed (72,723 after synthesis) | over the estimate, size check passes |
| Outline | 1.2:1 at 56% after routing; die at most 40,000 um2 (slice) or 44,000 um2 (derivative) | 219.024 x 182.520 um (39,976 um2), 56.2% | 226.800 x 189.000 um (42,865 um2), 56.2% | 219.024 x 182.520 um (39,976 um2), 56.5% (check_placed, final stage) | met; met; met |
| Outline and cells of release 1.4 (own goals) | die at most 39,977 um2; cells without taps 10,530 to 11,099 um2 (55.5% to 57%) | \- | \- | die 39,976 um2; cells 10,908 um2 (goals, 10 of 10) | met |
| Pins | inputs west, outputs east, scan and TAP south; 1.4 at release 1.2's positions | release 1.1's (frozen pins pass) | the same sides, positions of its own | 650 pins at release 1.2's positions (check_placed 0 off; pin-check passes; the PIN blocks of the two LEF files compare equal) | met; met; met |
| Spare cells (own target, Oeiras-XSF Specification, section 5) | groups at 1% of cell area, every flop within 20 um | 67 groups, 7 taken by revision 1, farthest flop 15.3 um | 77 groups, farthest 15.1 um | 67 groups sized at 1% of the cell area after global placement, 101.6 um2 (0.92% of the final cell area), farthest flop 15.5 um | met; met; met |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7, 0 router violations | M2 to M7, 0 router violations | M2 to M7, 0 router violations | met; met; met |
| Power at workload (TT) | reported | 99.0 mW | 108.0 mW | 99.6 mW | estimates |
| Static IR drop | 2.4% per rail at workload power | 1.13% (7.9 mV) | 1.09% VDD, 1.03% VSS | 1.13% (7.9 mV) VDD, 1.09% (7.65 mV) VSS | met; met; met (estimates) |
| SLVT share | at most 25% of cells | \- | 4.2% | 10.2% of 75,859 cells | met; met |
| Hold buffers | under 8% of cell area, by class | 1.24% | 1.32% | 1.29% (hold classes pass) | met; met; met |
| Scan | 24 chains within one flop, lockups at crossings | 24 of 469 and 470 flops, 50 lockups, shift passes | 24 of 507 and 508, 62 lockups, shift passes | 24 of 507 and 508, 62 lockups, shift passes (604 cycles) | met; met; met |
| ECO discipline (own goals) | frozen placement, pins, outline, tree and logic | 150 nets rerouted, 0 cells changed | 493 hold buffers, 3,623 nets routed | 395 buffers; 3,220 nets routed by the ECO script (the sign-off frozen check counts 2,709 rerouted); 0 route violations | met; met; met |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass | met; met; met |
| Equivalence, netlist against RTL | proved | equiv and rtl pass | equiv and rtl pass | equiv and rtl pass | met; met; met |
| Testbench on RTL and netlists | every run passes | bench and gatesim pass | bench 16 of 16, gatesim 24 of 24 | bench 16 of 16, gatesim 24 of 24 (BIST through the TAP included), four-state run passes | met; met; met |
| Coverage | 90% of lines and branches | 99.2% and 99.2% | 99.7% and 99.4% | 99.7% and 99.2% | met; met; met |
| Mutants | 85% in all, 70% in control | 26 of 30, control 20 of 20 | 26 of 30, control 100% | 26 of 30 (86.7%), control 100%; the same four survivors, each proved to reach no port (make formal, twelve of twelve with the S-box proof) | met; met; met |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, chains, TAP map | committed views equal the rebuilt ones (rebuilt, 11 of 11) | the same | the same | met; met; met |

Cell area by class at the final stage (scripts/area_classes.tcl, um2),
before and after the recovery:

| Class | Release 1.3 (R17) | Release 1.4 (R18) | Change |
|---|---|---|---|
| Scan flops | 4,440.7 | 4,440.7 | 0 |
| Combinational logic | 6,793.6 | 5,497.2 | -1,296.4 |
| Repair buffers and inverters | 406.0 | 293.1 | -112.9 |
| Clock tree | 443.6 | 415.3 | -28.3 |
| Hold buffers | 162.9 | 140.5 | -22.4 |
| Scan buffers, lockups, latches | 19.3 | 19.4 | +0.1 |
| Spare groups | 116.8 | 101.6 | -15.2 |
| Tap cells | 148.3 | 138.8 | -9.5 |
| Total | 12,531.3 | 11,046.6 | -1,484.7 (-11.8%) |

## What is closed and what is open

Closed: releases 1.1 to 1.4 (runs R14, R16, R17 and R18); release 1.0
(R11) stays unsigned as built, and release 1.1 replaced it. Release
1.4 reaches the slice's outline with the slice's pins on the first full
run (A4), with the area plan, rows C1 to C5 of the Oeiras-XSF Design
Review, section 6, and the S-box proof; in R18 every own script passed.
For release 1.5 the RTL mend (bench, gatesim, mutants 26 of 30 with the
same four survivors proved), the rst_n constraints (hold met in every
mode, sdc 48 of 48 with the new budget), setup at SS (+2.4 ps) and the
hand-off views (R20's Liberty and chain definition committed) are closed.

Open, release 1.5:

- The rtl check's verdict on R20's final netlist changes with its random
  draw (runs/r20b_rtl_seeds.rst): against the same RTL it fails at the
  default draw and at --seed 2, 5 and 7, where one register point,
  m_data_tkeep (16 RTL bits that synthesis merges into two flops),
  differs and about 6,100 register next states are left unmatched, and
  it passes at --seed 1, 3, 4 and 6 with 35 of 38,652 points on random
  runs. R19's placed netlist, which passes at the default draw, fails at
  --seed 4 in the same way. equiv proves the final netlist equal to the
  synthesized one, so signoff/pending lists the check as a 'tool:' row,
  and sign-off reads it at the default draw only. `make cosim` stands
  in: it runs the RTL and the hand-off netlist side by side from random
  inputs with scan_en and scan_mode at 0 and compares every output each
  cycle (96 of 96 runs pass on R20; `make cosim-fault` fails, as it
  must). It does not compare scan_mode = 1, and in a trial with
  scan_mode random tdo differed for a few cycles on release 1.4's and
  R19's netlists alike; that was not diagnosed.
  Release 1.5 is therefore not signed off.
- Setup at SS closes with 2.4 ps to spare, by SLVT swaps after the ECO's
  route; the ECO's repair itself still times on wire loads.
- The rst_n figure of release 1.4 comes from its base route, rebuilt
  without its hold ECO; that ECO did not time rst_n's hold.

Open from release 1.4, none of them a miss of a specification limit or of
a sign-off check:

- Measures weighed and not taken (Oeiras-XSF Specification, section 11.2): clock gating of
  the 9,096 enabled flops (about 900 um2), writing the configuration key
  pair straight to the key table (about 120 um2) and the kit's smallest
  drive strengths. The outline did not need them.
- In a one-instance top the derivative's hold at FF in func reads +5.0
  ps against +7.4 ps alone (make flat-top); the margin of 6 ps is kept
  alone and covers the loss, but less is left than in release 1.3 (+7.0
  ps flat).
- The tree step's hold repair still inserts most of the hold buffers
  (1,299 in run A3's tree step, of 1,927 at the final stage of R18); they take 1.29% of cell
  area.
- The hold ECO routes only the changed nets and their neighbours, but its
  router still passes over the whole die: 25.5 min in R18 against 40.6
  min for the base route's router (R17: 27.9 and 65.5 min).
- Releases 1.2 and 1.3 were rebuilt at their commits only through the
  floorplan at this release.
- The comment of the derivative's locked limits still quotes the area
  estimate made before the first synthesis (Oeiras-XSF Design Review, row T7), and
  its die limit is 44,000 um2; release 1.4 holds its own goal of 39,977
  um2.
- The power in shift, capture and BIST has not been measured in a
  recorded run.
- The rtl check (RTL against the final netlist) leaves 35 of its 38,652
  compare points (`u_ingress.current_q` and others) on 20,000 random
  cycles rather than a proof, as in every release run since R10; equiv and
  rtl compare with scan_en = 0 and leave the scan outputs out.

Items of the slice's releases that stay open as they were at release 1.2:
revision 1 changed 13 metal masks, not two or three (R15 run record);
the slice's hold at FF is +6.9 ps on revision 1 against +7.8 ps on release
1.1; the ECO of release 1.1 routes every signal net again.

Decisions: the clock tree is the tree builder's H-tree with the project's
hooks, and the plan's own trunk to the core centre with four quadrant
branches is not built, for the reason given in the specification, section
6.

## Using the repository

The project needs these tools, installed on the build machine: the
`signoff` command (the project's sign-off; only its SIGNOFF PASS is
signed off), OpenROAD and the OpenROAD flow scripts with the ASAP7
platform, Yosys with read_slang, SymbiYosys, Verilator 5, Icarus Verilog
13, KLayout with its Python module (the Python that `PYTHON_EXE` names,
for `make gds-layers`), GNU patch, and python3 with the `cryptography`
package.

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the sign-off feed points match the bump grid
(scripts/power_sources.py), that flow/slice_pins.txt matches release 1.2's
LEF (scripts/lef_pins.py) and that the TAP register map matches the RTL
and doc/interface.rst, runs the reference model's checks and applies the
bench patch, and then runs two jobs side by side, each with `CI_CORES`
cores (default 4): the function job (four-state run and `signoff run
--only lock,design,bench,coverage,mutants`) and the placed-design job (the
flow through global placement, flow/check_placed.tcl and `signoff run
--early` on the placed database). Each job's log is printed with its exit
status, and any job failing fails the target. In a fresh clone with an
empty HOME, `.ci/run` passed in 13 min 54 s at f9ddc92 with the default
`CI_CORES` and nothing beside it (15 min 25 s at a95f8c4 beside the ECO
router of run R20). Later commits change records, the rtl row of
signoff/pending and this README only.

Other targets: `make model`, `make bench` (the twelve bench runs on the
RTL, or those of `BENCH_ONLY`), `make fourstate`, `make formal` (the
proofs of tests/formal, each with its failing control), `make units`
(cells and area by unit from a synthesis that keeps every module), `make
synth`, `make floorplan`, `make place`, `make check-placed`, `make
report-placed` (placed timing by mode, the stage-A endpoints and the SLVT
share), `make scan-shift`, `make cts`, `make groute`, `make route`, `make
final`, `make eco` (slew split and hold repair to 8 ps on the routed
database, routing only what changed), `make handoff` (the views below),
`make pin-check`, `make handoff-sdc-check`, `make flat-top` (the block in
a one-instance top against the block alone, at FF and SS in func and
shift), `make clock-reports` (tree pin slew and arrivals at SS, TT and
FF), `make cosim` (the RTL and the hand-off netlist side by side in
functional mode) and `make cosim-fault` (the same on a netlist with one
fault, which must fail), `make spare-leakage`, `make gds-layers`, `make layout-png` and `make
signoff` (the whole rebuild with the ECO, the hand-off views, the
sign-off command on signoff/oeiras_xsf_e3.toml and the project's own
scripts through `make signoff-scripts`; `SIGNOFF_ARGS=--record` renews
runs/signoff.csv). `make e3-signoff` and `make e3-handoff` are the same as
`make signoff` and `make handoff`. The cell area by class of a database is
`openroad -exit scripts/area_classes.tcl` with `AREA_DB` and
`AREA_NETLIST` set. Results go under `build/`.

## Hand-off views

`make handoff` builds the views from the final database into
build/flow/handoff: the GDS with fill, the netlist and the netlist with
power pins, SPEF at SS, TT and FF, the LEF abstract, Liberty timing models
at SS, TT and FF, the SDC of the five modes, the scan chain definition and
the TAP register map. The derivative's LEF, Liberty, SDC, chain
definition and TAP map are committed under handoff/e3, each naming its
generator, and sign-off holds them equal to the rebuilt ones. The slice's
views of release 1.2 stay under handoff/ as the reference of the pins.
The Liberty figures that rest on the typical-only SRAM views are
estimates. The Oeiras-XSF Integration Notes describe the views and what
the top level needs, and their section 12 the derivative in the slice's
slot.

## Documents

- [doc/spec.rst](doc/spec.rst): the design, cipher schedule, memories,
  clocks and modes, floorplan, clock tree, power, test, budgets, the
  derivative (section 10) and its area recovery (section 11).
- [doc/interface.rst](doc/interface.rst): ports, stream rules,
  configuration packets, errors, TAP registers, resets and scan mode.
- [doc/integration.rst](doc/integration.rst): the datasheet for the top-level
  owner, with pins, clocks, resets, port budgets, power, scan, MBIST and
  views.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the tests or runs that cover them.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
