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

The picture shows run R9 after routing: the die and core outlines, the
three data banks in the south row and the metadata, key and egress macros
in the north row, the standard cells in the corridor between them, and the
M8 and M9 supply mesh (signal wires left out). It is drawn by `make
layout-png`.

## Targets and results

The figures below come from run R9 ([runs/r9_outline.rst](runs/r9_outline.rst)):
synthesis to placement at commit 3638901, the clock tree onward at commit
4828831 (the same stages' inputs as at HEAD), sign-off and own scripts on
the routed database of the base variant. The mutants come from run M4 at
commit e442da3, whose RTL and bench are R9's. `make signoff` has not yet
been run from an empty build folder in one invocation at the final commit.
Figures that rest on the typical-only SRAM views are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 943 ps | setup met in all five modes at SS, TT and FF, worst +21.3 ps at SS (sign-off, extracted) | R9 | met |
| Hold at every corner | no violation | met in every mode and corner, worst +0.3 ps at FF | R9 | met |
| TCK | 20 ns, asynchronous | met in every mode | R9 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over, worst slew 308 ps of 320 at SS | R9 | met |
| Port-register skew | 5% of the period (47 ps) | 15.2 ps at SS | R9 | met |
| Clock skew (own budget) | 47 ps spread, 30 ps launch after capture | 34.5 ps and 10.0 ps at SS | R9 | met |
| Throughput at three engines | sector_cycles x engines / 3 at most 1,340 | 1,850 x 2 / 3 = 1,233 | R9 | met on RTL |
| Cells | about 50,000 | 76,211 at two engines (synthesis) | R9 | over the estimate, size check passes |
| Outline | 1.2:1 at 56% after routing; die at most 40,000 um2, aspect 1.19 to 1.21 | 219.024 x 182.520 um die (39,976 um2, aspect 1.200), 55.8% routed | R9 | met |
| Pins | inputs west, outputs east, scan and TAP south | check passes; scan pins under their chain ends | R9 | met |
| Signal layers | M1 to M7, M8 and M9 power only | routed on M2 to M7, 0 router violations | R9 | met |
| SLVT share | at most 25% of cells | 3.2% of 75,731 cells | R9 | met |
| Static IR drop | 2.4% at workload power | 1.13% (7.9 mV) at 98.9 mW | R9 | met (estimate) |
| Hold buffers | under 8% of cell area, by class | 0.98% in all, every class within its share | R9 | met |
| Scan | 24 chains within one flop, lockups at clock and branch crossings | 24 chains of 469 and 470, 82 crossings all latched, shift simulation of the final netlist passes | R9 | met |
| DRC, LVS | no error beyond a stock block's | both pass | R9 | met |
| Equivalence, netlist against RTL | proved | equiv passes; rtl open (m_data_tkeep differs, see below) | R9 | open |
| Testbench on RTL and netlists | every run passes | bench and gatesim pass | R9 | met |
| Coverage | 90% of lines and branches | 99.2% and 99.2% | M4 | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, control 20 of 20 | M4 | met |
| BIST on the final netlist | all ten pass through the TAP | passes (gatesim of the mbist runs) | R9 | met |

## What is closed and what is open

Closed: the specification and interface documents, the review table, the
reference model, the RTL at two engines (frozen, with one change for a
failing scan-mode test), the testbench, coverage and mutants in CI, the
four-state run, the constraints of the five modes, and the flow from
synthesis to GDS with its own floorplan, pin, power-grid, scan-swap,
scan-stitch, lockup and clock-tree scripts. On R9's routed database the
sign-off command reads SIGNOFF OPEN with 27 checks passed and one open
(commit 79609d6, `signoff run --record`), and every own script passes: the placed-design check, the hold classes, the clock report
at three corners and the scan shift simulation.

Open, in signoff/pending with its figure: the rtl check, where the next
state of m_data_tkeep differs from the RTL after the registers that
synthesis merged, and three ingress registers are undecided (R6 passed it,
the cause is not yet found). The design is not signed off.

The ECO stage (`make eco`) now extracts in a session of its own, which
removed the cause of R7's two failures, but on R9's database the router
still stops on a pin without access point (DRT-1231). `make signoff`
therefore signs off the base variant, which needs no ECO for timing. The
plan's own clock trunk to the core centre with quadrant branches is not
built: the tree is the builder's, and the lockups follow its top-level
branches as built.

## Using the repository

The project needs these tools, installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD and the OpenROAD flow
scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5,
Icarus Verilog 13, KLayout, and python3 with the `cryptography` package.

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the sign-off feed points match the bump grid, runs the
reference model's checks, the four-state run, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with
the placed-design check, and `signoff run --early` on the placed database.

Other targets: `make model`, `make bench` (the twelve bench runs on the
RTL), `make fourstate`, `make synth`, `make floorplan`, `make place`,
`make check-placed`, `make report-placed` (placed timing by mode, the
stage-A endpoints and the SLVT share), `make scan-shift` (a pattern through
every chain of the stitched netlist), `make cts`, `make groute`, `make
route`, `make final`, `make eco` (hold repair on the routed database, with
its own extraction; not yet routing clean on the slice), `make handoff` (GDS, LEF, netlist, SPEF and Liberty
by corner, SDC by mode, chain definition), `make layout-png` and `make
signoff` (the whole rebuild, the sign-off command with every group, and
the project's own scripts through `make signoff-scripts`). Results go
under `build/`. R9 took 71 minutes from floorplan to GDS at ten threads.

## Documents

- [doc/spec.rst](doc/spec.rst): the design, cipher schedule, memories,
  clocks and modes, floorplan, clock tree, power, test and budgets.
- [doc/interface.rst](doc/interface.rst): ports, stream rules,
  configuration packets, errors, TAP registers, resets and scan mode.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the tests or runs that cover them.
