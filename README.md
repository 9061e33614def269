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

The picture shows the routed slice of run R12 (ECO variant): the die and
core outlines, the three data banks in the south row and the metadata, key
and egress macros in the north row, the standard cells in the corridor
between them, and the M8 and M9 supply mesh (signal wires left out). It is
drawn by `make layout-png`.

## Releases

Release 1.0 is commit a6953f5 (run R11,
[runs/release_1_0.rst](runs/release_1_0.rst)). It is rebuilt by checking
out that commit in a fresh clone and running `make signoff FLOW_CORES=10`,
which there signs off the base variant.

Release 1.1 is in preparation. It adds spare cells, the hold-margin ECO
(now the signed-off variant), the flat timing of the slice in a top, the
own proofs of the four surviving mutants and the skew analysis. Its release
run, one `make signoff` from a fresh clone with an empty build folder at
the release commit, has not been run yet. The figures below come from run
R12 ([runs/r12_eco.rst](runs/r12_eco.rst)), a clone at commit 34753fa
with an empty build folder, in which `make final` and then `make signoff`
ran (the first in two parts, since the clock-tree step stopped once on a
spare cell; the ECO stage twice, see the record). **The design is not
signed off**: the rtl check stays open for a fault of the sign-off command.

Changed since release 1.0:

- Spare cells: 67 groups of 14 cells (1% of the standard-cell area) after
  global placement, inputs tied low, outputs open, off the chains
  (flow/spare_cells.tcl, specification section 5).
- Hold margin: the slice keeps 6 ps of hold at every corner and mode for
  flat timing at the top (specification section 9.6, measured by `make
  flat-top`).
- ECO stage: `make eco` repairs hold to 8 ps on the base's routed database
  with every cell in place and routes the signal nets anew on their guides
  (the cause of DRT-1231 is recorded in runs/r12_eco.rst). `make signoff`
  signs off the eco variant with signoff/oeiras_xsf_eco.toml, which adds a
  [frozen] table and the hold-margin goal.
- Mutants 14, 18, 20 and 23: own proofs that they reach no port, each seen
  to fail on a control mutant (`make formal`, tests/formal).
- The command's clock_skew figure is explained (specification section 6),
  and flow/floorplan.tcl reads the SRAM sizes from their masters.

## Targets and results

The figures are those of R12's ECO database and its sign-off (commit
34753fa for the sign-off, the layout as described in the record), from
the sign-off command and the project's own scripts of the same run, unless
a row names another run. Figures that rest on the typical-only SRAM views
are estimates.

| Target | Specification | Measured (R12 unless named) | State |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 943 ps | setup met in all five modes at SS, TT and FF, worst +14.0 ps (func, bist and jtag at SS), shift +615.1 ps, capture +317.3 ps | met |
| Hold at every corner | no violation | worst +7.2 ps at FF, +14.7 ps at TT, +21.9 ps at SS | met |
| Hold margin for the top (own target, specification 9.6) | 6 ps at every corner and mode | +7.2 ps at FF (sign-off goal passes); in a one-instance top (make flat-top) +6.8 ps in func but -5.1 ps in shift at FF, at the tck-launched MBIST run synchronizer (R11f: -1.6 ps) | **open** |
| TCK | 20 ns, asynchronous | met in every mode | met |
| Slew, capacitance, fanout | Liberty and SDC limits | capacitance met; slew over 320 ps on three high-fanout nets after the ECO's route, worst 337.5 ps at SS and 332.4 ps at FF (48 pins at FF) | **open** |
| Port-register skew | 5% of the period (47.2 ps) | 18.4 ps at most | met |
| Clock skew (own budget, specification section 6) | 47 ps spread, 30 ps launch after capture | 34.5 ps and 2.0 ps at SS (own clock report); the command's clock_skew, which it does not bar, reads 55.5 ps, explained in section 6 | met |
| Clock tree pin slew (own budget, specification section 6) | 60 ps at TT | 67.6 ps, 11 pins over (10 on the base before the ECO; R11: 55.7 ps) | **open** |
| Throughput at three engines | sector_cycles x engines / 3 at most 1,340 | 1,850 x 2 / 3 = 1,233 | met on RTL |
| Cells | about 50,000 | 76,211 at two engines (synthesis), 77,122 placed with 938 spare cells | over the estimate, size check passes |
| Outline | 1.2:1 at 56% after routing; die at most 40,000 um2, aspect 1.19 to 1.21 | 219.024 x 182.520 um die (39,976 um2, aspect 1.200), 56.2% routed with spares | met |
| Spare cells (own target, specification 5) | groups at 1% of cell area, every flop within 20 um | 67 groups of 14 cells, 101.6 um2, farthest flop 15.3 um | met |
| Pins | inputs west, outputs east, scan and TAP south | placed-design check passes | met |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7, 0 router violations | met |
| SLVT share | at most 25% of cells | 3.1% of 77,122 cells | met |
| Static IR drop | 2.4% at workload power | 1.13% (7.9 mV) at 98.9 mW | met (estimate) |
| Hold buffers | under 8% of cell area, by class | 1.26% in all (port 0.46%, scan 0.39%, other 0.40%, macro 0) | met |
| Scan | 24 chains within one flop, lockups at clock and branch crossings | 24 chains of 469 and 470 flops, 82 crossings all latched, shift simulation passes | met |
| ECO discipline | frozen placement, pins, pin order, outline, clock tree and logic | frozen passes: 275 cells added, 0 moved, removed or resized | met |
| DRC, LVS | no error beyond a stock block's | both pass | met |
| Equivalence, netlist against RTL | proved | equiv passes; rtl open (a fault of the command, below) | open |
| Testbench on RTL and netlists | every run passes | bench (16 items) and gatesim (24 items) pass | met |
| Coverage | 90% of lines and branches | 99.2% and 99.2% | met |
| Mutants | 85% in all, 70% in control | 26 of 30 (86.7%), control 20 of 20; the four survivors proved to reach no port (make formal) | met |
| BIST on the final netlist | all ten pass through the TAP | passes (gatesim) | met |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, chains, TAP map | built by make handoff; committed views equal R12's (rebuilt, 11 of 11) | met |

## What is closed and what is open

Closed: everything of release 1.0 (README of a6953f5), and for release
1.1 the spare cells, the flat-timing measurement and the hold margin, the
cause of DRT-1231, an ECO stage that routes with 0 violations and keeps the
frozen kinds, the own proofs of the four mutant survivors, the clock_skew
analysis and the SRAM sizes read from their masters. R12's sign-off of
the eco variant read SIGNOFF FAIL with four checks failed: rtl (open, now
covered by its pending row), frozen (only for an exception that matched
nothing, since removed), rebuilt (the new Liberty models, since committed;
both passed when run again on R12's build) and electrical.

Open:

- **electrical** (signoff/pending). The ECO routes every signal net anew,
  and three high-fanout nets then exceed the 320 ps slew limit (worst
  337.5 ps at SS). The fix to try is a slew repair with margin on the base
  wires ahead of the ECO's route.
- **flat-top** (signoff/pending, own script). In a one-instance top the
  slice reads -5.1 ps of hold at FF in shift, at the first stage of the
  MBIST run synchronizer, whose data the tck port launches: the tck port
  net loses its parasitics when the SPEF is read under the instance path,
  and the endpoint loses 14.6 ps, more than the 6 ps margin.
- **clock-report** (signoff/pending, own script). At TT 11 clock-tree
  pins, inputs of leaf buffers, exceed the 60 ps slew budget (worst 67.6
  ps). The base database before the ECO has 10, so the spare cells'
  placement brought it; R11 read 55.7 ps.
- **rtl** (signoff/pending, reason starting with 'tool:'). The command's
  proof of the final netlist against the RTL loses its register pairing
  once the clock-tree stage has put the 82 scan lockup latches into the
  chains (run R10, [runs/r10_rtl_check.rst](runs/r10_rtl_check.rst)). R12's
  points file equals R11's. Standing in are equiv and gatesim on the final
  netlist.
- **Release 1.1 run**: one `make signoff` from a fresh clone with an empty
  build folder at the release commit, and `signoff run --release` on it,
  have not been run. About 3 h 30 min at ten threads.
- The figures of doc/spec.rst and doc/integration.rst still name R9 and
  R10 (the 1.0 layout) outside the new sections (spare cells, hold margin,
  clock_skew); they are to be renamed to the release run's.
- The ECO's own route takes 1 h 08 min at ten threads, because the
  incremental route stopped on DRT-1231 (runs/r12_eco.rst).
- The plan's own clock trunk with quadrant branches is not built.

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
`make groute`, `make route`, `make final`, `make eco` (hold repair to 8
ps on the routed database with its own extraction, and the route of the
signal nets on their guides), `make handoff` (the views below), `make
handoff-sdc-check`, `make flat-top` (the slice in a one-instance top,
against the slice alone, at FF and SS in func and shift), `make formal`
(the proofs of tests/formal, about 23 minutes at four cores), `make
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
