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

The picture shows run R6 after detailed routing (M3 to M6): the three data
banks in the south row, the metadata, key and egress macros in the north
row, and the logic in the corridor between them.

## Targets and results

The figures below come from commit 5a19721 (run R6: a clean clone rebuilt
to GDS by `make signoff`, whose ECO stage stopped, after which the sign-off
command and the own scripts ran on the base variant). `make signoff` at
commit 9041235 then ran to the end on that build (run R8, SIGNOFF OPEN with
25 checks passed, every own script passed) with the same figures. The
mutants come from commit 61c8828 (run M3), whose RTL and bench are those
of R6. The RTL is frozen at commit a1d6d90
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
Runs are recorded in [runs/](runs/README.rst). Figures that rest on the
typical-only SRAM views are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 943 ps | setup met in all five modes at SS, TT and FF (sign-off, extracted) | R6 | met |
| Hold at every corner | no violation | one scan_in port path -11.6 ps at SS, -4.8 ps at FF (94 endpoints, 149 ps in all) | R6 | open |
| TCK | 20 ns, asynchronous | met in every mode | R6 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | five pins over 320 ps at SS (worst 344 ps) | R6 | open |
| Port-register skew | 5% of the period (47 ps) | passes in every mode and corner | R6 | met |
| Throughput at three engines | sector_cycles x engines / 3 at most 1,340 | 1,850 x 2 / 3 = 1,233 | R6 | met on RTL |
| Cells | about 50,000 | 76,162 at two engines, 68,838 without buffers and ties | R6 | over the estimate, size check passes |
| Outline | 1.2:1 at 56% after routing | 222.912 x 185.760 um die, 54.1% routed | R6 | met |
| Pins | inputs west, outputs east, scan and TAP south | check passes | R6 | met |
| Signal layers | M1 to M7, M8 and M9 power only | routed on M2 to M7, 0 router violations, routing check passes | R6 | met |
| SLVT share | at most 25% of cells | 4.6% of 78,851 cells | R6 | met |
| Static IR drop | 2.4% at workload power | 1.33% (9.3 mV), 99.2 mW | R6 | met (estimate) |
| Hold buffers | under 8% of cell area, by class | 3.05% in all, every class within its share | R6 | met |
| Scan | 24 chains within one flop | 24 chains of 469 and 470, shift simulation of the final netlist passes | R6 | met |
| DRC, LVS | no error beyond a stock block's | both pass | R6 | met |
| Equivalence, netlist against RTL | proved | equiv and rtl pass | R6 | met |
| Testbench on RTL and netlists | every run passes | bench and gatesim pass | R6 | met |
| Coverage | 90% of lines and branches | 98.9% and 98.9%, in CI | M3 | met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, control 20 of 20 | M3 | open |
| BIST on the final netlist | all ten pass through the TAP | passes (gatesim of the mbist runs) | R6 | met |

## What is closed and what is open

Closed: the specification and interface documents, the review table, the
reference model, the full RTL at two engines (frozen), the testbench,
coverage in CI, the four-state run, the constraints of the five modes, the
flow from synthesis to GDS with its own floorplan, pin, power-grid,
scan-swap, scan-stitch and clock-tree scripts, the hand-off views, and
every sign-off group but the three below. R6 ran every check of the
sign-off command and every own script on the routed database.

Open, each in signoff/pending with its figure: hold on one scan_in port
path and a few picoseconds at FF on others, five pins over the slew limit,
and one mutant short of the bar (five survivors that no port shows). The
ECO stage that repairs the first two on the routed database
(`make eco`, flow/eco.tcl) did not route cleanly in two tries on R6's
database (R7), so `make signoff` signs off the base variant. The plan's
own clock trunk and quadrant branches are not built; the tree is the
builder's, with the clock gates, SRAM clocks and port registers moved by
flow/cts_post.tcl. The design is not signed off.

## Using the repository

The project needs these tools, installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD and the OpenROAD flow
scripts with the ASAP7 platform, Yosys with read_slang, Verilator 5,
Icarus Verilog 13, KLayout, and python3 with the `cryptography` package.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's checks, the four-state run, `signoff run
--only lock,design,bench,coverage,mutants`, the flow through global placement with
the placed-design check, and `signoff run --early` on the placed database.

Other targets: `make model`, `make bench` (the twelve bench runs on the
RTL), `make fourstate`, `make synth`, `make floorplan`, `make place`,
`make check-placed`, `make report-placed` (placed timing by mode, the
stage-A endpoints and the SLVT share), `make scan-shift` (a pattern through
every chain of the stitched netlist), `make cts`, `make groute`, `make
route`, `make final`, `make eco` (hold and slew repair on the routed
database), `make handoff` (GDS, LEF, netlist, SPEF and Liberty by corner,
SDC by mode, chain definition) and `make signoff` (the whole rebuild, the
sign-off command with every group, and the project's own scripts through
`make signoff-scripts`; it takes about three hours at eight threads).
Results go under `build/`.

## Documents

- [doc/spec.rst](doc/spec.rst): the design, cipher schedule, memories,
  clocks and modes, floorplan, clock tree, power, test and budgets.
- [doc/interface.rst](doc/interface.rst): ports, stream rules,
  configuration packets, errors, TAP registers and resets.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the tests or runs that cover them.
