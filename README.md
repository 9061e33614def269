# Oeiras-XSF

Oeiras-XSF is one slice of a storage DPU's host-write path. It encrypts
sectors of 512 or 4,096 bytes with XTS-AES-256 (IEEE Std 1619) and converts
them between the separated and the interleaved (extended-LBA) metadata
layouts, with 8, 16 or 64 bytes of metadata a sector. Data and metadata
arrive on a 128-bit and a 64-bit AXI4-Stream and leave on a matching pair.
The slice has two AES-256 round engines on one on-the-fly key expander, a
tweak unit, 64 key slots and ten SRAM macros, full scan, an IEEE 1149.1 TAP
and March C- memory BIST. It is built in SystemVerilog and hardened flat on
ASAP7 with the OpenROAD flow scripts at 943 ps (1.06 GHz).

![Routed slice](runs/routed.png)

The picture shows the routed slice of run R13 (ECO variant), whose
database the release run of 1.1, R14, rebuilt with the same hash: the die and core outlines, the three data banks in the
south row and the metadata, key and egress macros in the north row, the
standard cells in the corridor between them, and the M8 and M9 supply mesh
(signal wires left out). It is drawn by `make layout-png`.

## Releases

Release 1.0 is commit a6953f5 (run R11,
[runs/release_1_0.rst](runs/release_1_0.rst)). It is rebuilt by checking
out that commit in a fresh clone and running `make signoff FLOW_CORES=10`,
which there signs off the base variant.

Release 1.1 is commit 51eaaa6 (run R14,
[runs/release_1_1.rst](runs/release_1_1.rst) and
[runs/r14_release.rst](runs/r14_release.rst)). R14 ran one `make signoff
FLOW_CORES=10 SIGNOFF_ARGS=--record` from a fresh clone of 51eaaa6 with an
empty build folder: **SIGNOFF PASS** (30 passed; antenna, levels, faults
and record not applicable), every own script passing, exit 0 after 4 h 24
min. `signoff run --release` on the same build then read
**SIGNOFF PASS** (31 passed; antenna, levels and faults not applicable). Release 1.1 was first named at 74a1234, built by
run R13 ([runs/r13_release.rst](runs/r13_release.rst)), whose own sign-off
failed on four views it rebuilt and whose proof of mutant 18 did not
converge. R14's stage databases and hand-off views have the same hashes as
R13's, so the figures below are both runs'; they are named R13 where R13's
record gives them.

Changed since release 1.0:

- Spare cells: 67 groups of 14 cells (1% of the standard-cell area) after
  global placement, inputs tied low, outputs open, off the chains
  (flow/spare_cells.tcl, specification section 5).
- Hold margin: the slice keeps 6 ps of hold at every corner and mode for
  flat timing at the top, and hold from tck to clk is repaired with 15 ps
  more (specification section 9.6, measured by `make flat-top`).
- ECO stage: `make eco` splits nets within 15% of the slew limit by a
  copy of their driving buffer, repairs hold to 8 ps on the base's routed
  database with every cell in place, and routes the signal nets anew on
  their guides (the cause of DRT-1231 is recorded in runs/r12_eco.rst).
  `make signoff` signs off the eco variant with signoff/oeiras_xsf_eco.toml,
  which adds a [frozen] table and the hold-margin goal.
- Clock tree: tree nets over 42 ps of estimated slew at SS are split
  between two copies of their driver, and the macro taps take the measured
  branch delay into account (specification section 6). The chains now
  carry 50 lockup latches in place of 82.
- Mutants 14, 18, 20 and 23: own proofs that they reach no port, each seen
  to fail on a control mutant (`make formal`, tests/formal); the proof of
  18 is k-induction with lemmas since 51eaaa6.
- The command's clock_skew figure is explained (specification section 6),
  and flow/floorplan.tcl reads the SRAM sizes from their masters.

## Targets and results

The figures are those of R13's ECO database and its sign-off, from the
sign-off command and the project's own scripts of the same run, unless a
row names another run. R14 rebuilt the same database and its checks gave
the same figures. Figures that rest on the typical-only SRAM views
are estimates.

| Target | Specification | Measured (R13 and R14 unless named) | State |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 943 ps | setup met in all five modes at SS, TT and FF, worst +14.2 ps (func, bist and jtag at SS), shift +613.3 ps, capture +295.4 ps | met |
| Hold at every corner | no violation | worst +7.8 ps at FF, +14.2 ps at TT, +17.0 ps at SS | met |
| Hold margin for the top (own target, specification 9.6) | 6 ps at every corner and mode | +7.8 ps at FF (sign-off goal passes); in a one-instance top (make flat-top) +5.4 ps in func and +6.8 ps in shift at FF, SS unchanged | met |
| TCK | 20 ns, asynchronous | met in every mode | met |
| Slew, capacitance, fanout | Liberty and SDC limits | worst slew 282.7 ps at SS and 284.0 ps at FF against 320 ps, capacitance 15.0 fF against 23.0 fF | met |
| Port-register skew | 5% of the period (47.2 ps) | 15.8 ps at most | met |
| Clock skew (own budget, specification section 6) | 47 ps spread, 30 ps launch after capture | 34.5 ps and 5.5 ps at SS (own clock report); the command's clock_skew, which it does not bar, reads 51.3 ps, explained in section 6 | met |
| Clock tree pin slew (own budget, specification section 6) | 60 ps at TT | 39.9 ps at TT (50.3 ps at SS), 0 pins over | met |
| Throughput at three engines | sector_cycles x engines / 3 at most 1,340 | 1,850 x 2 / 3 = 1,233 | met on RTL |
| Cells | about 50,000 | 76,211 at two engines (synthesis), 77,085 placed with 938 spare cells | over the estimate, size check passes |
| Outline | 1.2:1 at 56% after routing; die at most 40,000 um2, aspect 1.19 to 1.21 | 219.024 x 182.520 um die (39,976 um2, aspect 1.200), 56.2% routed with spares | met |
| Spare cells (own target, specification 5) | groups at 1% of cell area, every flop within 20 um | 67 groups of 14 cells, 101.6 um2, farthest flop 15.3 um, 0.92 uW of leakage at TT (estimate) | met |
| Pins | inputs west, outputs east, scan and TAP south | placed-design check passes | met |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7, 0 router violations | met |
| SLVT share | at most 25% of cells | 3.1% of 77,085 cells | met |
| Static IR drop | 2.4% at workload power | 1.13% (7.9 mV) at 99.0 mW | met (estimate) |
| Hold buffers | under 8% of cell area, by class | 1.24% in all (port 0.47%, scan 0.36%, other 0.41%, macro 0) | met |
| Scan | 24 chains within one flop, lockups at clock and branch crossings | 24 chains of 469 and 470 flops, 50 crossings all latched, shift simulation passes | met |
| ECO discipline | frozen placement, pins, pin order, outline, clock tree and logic | frozen passes: 277 cells added, 0 moved, removed or resized | met |
| DRC, LVS | no error beyond a stock block's | both pass | met |
| Equivalence, netlist against RTL | proved | equiv and rtl pass | met |
| Testbench on RTL and netlists | every run passes | bench (16 items) and gatesim (24 items) pass | met |
| Coverage | 90% of lines and branches | 99.2% and 99.2% | met |
| Mutants | 85% in all, 70% in control | 26 of 30 (86.7%), control 20 of 20; own proofs that the survivors reach no port: all four proved and all controls failed in R14 (18 in 7 s by k-induction; undecided in R13 under abc pdr) | met |
| BIST on the final netlist | all ten pass through the TAP | passes (gatesim) | met |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, chains, TAP map | built by make handoff; committed views equal R14's rebuilt ones (rebuilt, 11 of 11, in R14's make signoff) | met |

## What is closed and what is open

Figures from R14 at commit 51eaaa6 unless named.

Closed: everything of release 1.0 (README of a6953f5) and every item of
release 1.1: the spare cells, the flat-timing measurement and the hold
margin (flat timing passes in func and shift), the cause of DRT-1231, an
ECO stage that routes with 0 violations and keeps the frozen kinds, the
slew after the ECO's route, the clock-tree pin slew, the clock_skew
analysis, the SRAM sizes read from their masters, the own proofs of the
four surviving mutants (mutant 18 by k-induction since 51eaaa6, 7 s in
R14), and one `make signoff` from a fresh clone of the release commit
with SIGNOFF PASS. The rtl check, open since run R10 for the scan lockup
latches, passes with 50 lockups since R13; which lockups broke it before
was not found. signoff/pending is empty.

Open:

- The ECO's own route takes 1 h 08 min at ten threads (R14; 1 h 15 min in
  R13), because the incremental route stopped on DRT-1231
  (runs/r12_eco.rst) and every signal net is routed again on its guides.
- The plan's own clock trunk with quadrant branches is not built.
- The format_reset mutant proof took 19 min 29 s in R14 (14 min 55 s in
  R13) against its limit of 30 minutes; reaching the limit would fail make
  formal and make signoff.

## Using the repository

The project needs these tools, installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD and the OpenROAD flow
scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5,
Icarus Verilog 13, KLayout, and python3 with the `cryptography` package.

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the sign-off feed points match the bump grid and that the
TAP register map matches the RTL and doc/interface.rst, runs the
reference model's checks, the four-state run, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with
the placed-design check, and `signoff run --early` on the placed database.

Other targets: `make model`, `make bench` (the bench runs on the RTL),
`make fourstate`, `make synth`, `make floorplan`, `make place`, `make
check-placed`, `make report-placed` (placed timing by mode, the stage-A
endpoints and the SLVT share), `make scan-shift` (a pattern through every
chain of the stitched netlist, read from its chain definition), `make cts`,
`make groute`, `make route`, `make final`, `make eco` (slew split and
hold repair to 8 ps on the routed database with its own extraction, and
the route of the signal nets on their guides), `make handoff` (the views
below), `make spare-leakage` (the spare cells' leakage at TT), `make
handoff-sdc-check`, `make flat-top` (the slice in a one-instance top,
against the slice alone, at FF and SS in func and shift), `make formal`
(the proofs of tests/formal, one after another, 26 minutes in R14), `make
layout-png` and `make signoff` (the whole rebuild with the ECO, the
hand-off views, the sign-off command with every group on the eco variant,
and the project's own scripts through `make signoff-scripts`;
`SIGNOFF_ARGS=--record` renews runs/signoff.csv, and
`SIGNOFF_VARIANT=base` signs off the database before the ECO).
Results go under `build/`.

## Hand-off views

`make handoff` builds the views from the final database into
build/flow/handoff: the GDS with fill, the netlist and the netlist with
power pins, SPEF at SS, TT and FF, the LEF abstract, Liberty timing models
at SS, TT and FF, the SDC of the five modes, the scan chain definition and
the TAP register map. The LEF, Liberty, SDC, chain definition and TAP map
are committed under handoff/, each naming its generator, and sign-off holds
them equal to the rebuilt ones. The Liberty figures that rest on the
typical-only SRAM views are estimates. doc/integration.rst describes the
views and what the top level needs from the slice.

## Documents

- [doc/spec.rst](doc/spec.rst): the design, cipher schedule, memories,
  clocks and modes, floorplan, clock tree, power, test and budgets.
- [doc/interface.rst](doc/interface.rst): ports, stream rules,
  configuration packets, errors, TAP registers, resets and scan mode.
- [doc/integration.rst](doc/integration.rst): the datasheet for the top-level
  owner, with pins, clocks, resets, port budgets, power, scan, MBIST and
  views.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the tests or runs that cover them.
