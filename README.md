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

![Placed slice](runs/placed.png)

The picture shows run P5 after global placement and scan stitching: the three data banks in
the south row, the metadata, key and egress macros in the north row, and
the logic in the corridor between them.

## Targets and results

The figures below come from commit 9cefd93 (runs P5, R1, R2 and R3) and, for the testbench and mutants, from commit 62b4801 (run M2), whose RTL and bench are unchanged since. Runs are recorded in
[runs/](runs/README.rst). Figures that rest on the typical-only SRAM views
are estimates. Timing is at SS with ideal clocks, since the clock tree is
not built yet.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 943 ps | setup met in every mode after routing, func and bist +9.3 ps at SS (sign-off, extracted) | R3 | met for setup, sign-off open |
| Hold at FF | no violation | -20.7 ps at scan_in ports (func), -139.7 ps on the run-bit crossing (shift, capture) | R3 | open |
| TCK | 20 ns, asynchronous | +1.69 ns setup slack after routing | R3 | met for setup |
| Constraints in five modes | lock, sdc, constrained, exceptions | early run passes | P5 | passed early |
| Throughput at three engines | sector_cycles x engines / 3 at most 1,340 | 1,850 x 2 / 3 = 1,233 | M2 | met on RTL |
| Cells | about 50,000, ceiling 100,000 | 76,172 at two engines | P5 | within ceiling, 52% over the estimate |
| Outline | 1.2:1 at 56% after routing | 222.912 x 185.760 um die, 52.2% placed, 54% at global route | P5, R1 | open (routing) |
| Pins | inputs west, outputs east, scan and TAP south | check passes | P5 | met placed |
| Signal layers | M1 to M7, M8 and M9 power only | routed on M2 to M7 with no router violation, M8 and M9 grid only | R2 | met by the router, sign-off routing check open |
| SLVT share | at most 25% of cells | 4.6% placed | P5 | open until sign-off |
| Static IR drop | 2.4% at workload power | not run | | open |
| Hold buffers | under 8% of cell area, by class | 3.82% in all, other paths 2.96% against 2% | R1 | open (class over) |
| Scan | 24 chains within one flop | 24 chains of 469 to 470, shift simulation passes | P5 | met placed (final netlist not run) |
| Testbench on RTL | every run passes | 12 of 12 | M2 | met |
| Coverage | 90% of lines and branches | passes, in CI | M2 | met on RTL |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30, control 20 of 20 | M2 | open |
| BIST on the final netlist | all ten pass through the TAP | passes on RTL only | M2 | open |

## What is closed and what is open

Closed: the specification and interface documents, the review table, the
reference model, the full RTL at two engines, the testbench on RTL (twelve
runs, bit-exact), coverage on RTL, the four-state run, the constraints of the
five modes (early sign-off passes), the flow through global placement
with its own floorplan, pin, power-grid, scan-swap and scan-stitch scripts,
and a first routed database and GDS with the SRAM clocks hung ahead of their
wrapper registers (R1, R2).

Open: the sign-off misses of the first routed pass (R3: hold at the scan_in
ports and on the run-bit crossing in test modes, slew on the unbuffered
scan_mode net, port-register skew), the function, logic, power, drop and
deck groups on the routed database and GDS, the scan shift simulation of the final netlist, the
hold-buffer class of other paths and the IR budget, the final-netlist BIST
simulation, RTL freeze, and two mutants short of the bar (signoff/pending
lists it with its figure). The design is not signed off.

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
every chain of the stitched netlist) and, beyond placement, `make cts`,
`make groute`, `make route` and `make final`. Results go under `build/`.
`make handoff` (GDS, LEF, netlist, SPEF and Liberty by corner, SDC by mode,
chain definition) and `make signoff` (the whole rebuild, the sign-off
command with every group, and the project's own scripts) are first versions
that have not yet run to the end.

## Documents

- [doc/spec.rst](doc/spec.rst): the design, cipher schedule, memories,
  clocks and modes, floorplan, clock tree, power, test and budgets.
- [doc/interface.rst](doc/interface.rst): ports, stream rules,
  configuration packets, errors, TAP registers and resets.
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the tests or runs that cover them.
