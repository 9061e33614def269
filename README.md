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

The picture shows the routed slice of run R11: the die and core outlines,
the three data banks in the south row and the metadata, key and egress
macros in the north row, the standard cells in the corridor between them,
and the M8 and M9 supply mesh (signal wires left out). It is drawn by
`make layout-png`.

## Release 1.0

Release 1.0 is commit a6953f5. Run R11
([runs/r11_signoff.rst](runs/r11_signoff.rst)) is one `make signoff` from
a fresh clone with an empty build folder at that commit, and every figure
below comes from it. The sign-off command reads SIGNOFF OPEN (27 checks
passed, rtl open), and `signoff run --release` on the same build reads
SIGNOFF FAIL (29 passed, rtl failed), because the release bars admit no
open item. **The design is not signed off**: one check, rtl, stays open
because of a fault of the sign-off command (see below). Later commits
change only the ECO script (flow/eco.tcl, which `make signoff` does not
run), the run records and the documents. The release record
([runs/release_1_0.rst](runs/release_1_0.rst)) lists the hand-off views
and their checks.

## Targets and results

The figures are those of R11 at commit a6953f5, from the sign-off command
and from the project's own scripts in the same run. The mutants and
coverage come from the same run's sign-off. Figures that rest on the
typical-only SRAM views are estimates.

| Target | Specification | Measured in R11 | State |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 943 ps | setup met in all five modes at SS, TT and FF, worst +21.3 ps (func, bist and jtag at SS), shift +610.6 ps, capture +317.2 ps | met |
| Hold at every corner | no violation | met in every mode and corner, worst +0.3 ps at FF, +20.2 ps at SS | met |
| TCK | 20 ns, asynchronous | met in every mode | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over, worst slew 308 ps at SS and 318 ps at FF of 320 | met |
| Port-register skew | 5% of the period (47.2 ps) | 15.2 ps at SS in func, 16.1 ps at most in any mode | met |
| Clock skew (own budget, specification section 6) | 47 ps spread, 30 ps launch after capture | 34.5 ps spread and 10.0 ps launch after capture at SS (own clock report); the command's clock_skew figure, which it does not bar, reads 53.5 ps and is not analysed | met |
| Throughput at three engines | sector_cycles x engines / 3 at most 1,340 | 1,850 x 2 / 3 = 1,233 | met on RTL |
| Cells | about 50,000 | 76,211 at two engines (synthesis), 75,731 placed | over the estimate, size check passes |
| Outline | 1.2:1 at 56% after routing; die at most 40,000 um2, aspect 1.19 to 1.21 | 219.024 x 182.520 um die (39,976 um2, aspect 1.200), 55.8% routed | met |
| Pins | inputs west, outputs east, scan and TAP south | placed-design check passes; scan pins under their chain ends | met |
| Signal layers | M1 to M7, M8 and M9 power only | routed on M2 to M7, 0 router violations | met |
| SLVT share | at most 25% of cells | 3.2% of 75,731 cells | met |
| Static IR drop | 2.4% at workload power | 1.13% (7.9 mV) at 98.9 mW | met (estimate) |
| Hold buffers | under 8% of cell area, by class | 0.98% in all (port 0.37%, scan 0.22%, other 0.39%, macro 0), every class within its share | met |
| Scan | 24 chains within one flop, lockups at clock and branch crossings | 24 chains of 469 and 470 flops, 82 crossings all latched, shift simulation of the final netlist passes | met |
| DRC, LVS | no error beyond a stock block's | both pass | met |
| Equivalence, netlist against RTL | proved | equiv passes; rtl open (a fault of the command, below) | open |
| Testbench on RTL and netlists | every run passes | bench (16 items) and gatesim (24 items) pass | met |
| Coverage | 90% of lines and branches | 99.2% and 99.2% | met |
| Mutants | 85% in all, 70% in control | 26 of 30 (86.7%), control 20 of 20 | met |
| BIST on the final netlist | all ten pass through the TAP | passes (gatesim of the mbist runs) | met |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, chains, TAP map | built by make handoff; committed views equal the rebuilt ones (rebuilt, 11 items) | met |

## What is closed and what is open

Closed in R11: the specification and interface documents, the review
table with rows for the plan (R1 to R12) and for the routed layout (L1 to
L7), the reference model, the RTL at two engines, the testbench, coverage
and mutants, the four-state run, the constraints of the five modes, the
flow from synthesis to GDS with its own floorplan, pin, power-grid,
scan-swap, scan-stitch, lockup and clock-tree scripts, and the hand-off
views. The sign-off command reads SIGNOFF OPEN with 27 checks passed and
one open, and every own script passes: the four-state run, the scan shift
simulation through the hand-off chain definition, the placed-design check
on the final database, the hand-off SDC check, the hold classes and the
clock report at three corners. `make signoff` exited 0 after 2 h 05 min
at ten threads, with a peak of 30.9 GB (detailed routing).

Open:

- **rtl** (signoff/pending, reason starting with 'tool:'). The command's
  proof of the final netlist against the RTL loses its register pairing
  once the clock-tree stage has put the 82 scan lockup latches into the
  chains: it passes on the placed database and on the tree database with
  the latches taken out, and fails with them in (run R10,
  [runs/r10_rtl_check.rst](runs/r10_rtl_check.rst)). Three attempts did
  not close it. Standing in are equiv between the synthesized and the final
  netlist and gatesim on the final netlist in R11, and rtl on R10's placed
  database.
- **ECO stage** (`make eco`). The repair adds 186 hold buffers at a 5 ps
  margin, but both of R10's routes stopped on one flop's scan enable pin
  without access point (DRT-1231), and the retry in the same session
  reroutes the whole die. A third try that let the retry run was at its
  fourth iteration (2,773 violations) when the work stopped
  ([runs/r10_eco.rst](runs/r10_eco.rst)). The base
  database needs no ECO for sign-off, so `make signoff` signs off the base
  variant and does not run the ECO.
- The plan's own clock trunk to the core centre with quadrant branches is
  not built. The tree is the builder's, and the lockups follow its
  top-level branches as built.
- The release bars (`signoff run --release`) are not met while rtl is
  open.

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
`make groute`, `make route`, `make final`, `make eco` (hold repair on the
routed database with its own extraction; its route is open, see above),
`make handoff` (the views below), `make handoff-sdc-check`, `make
layout-png` and `make signoff` (the whole rebuild, the hand-off views, the
sign-off command with every group, and the project's own scripts through
`make signoff-scripts`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv).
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
