# Oeiras-XSF

Oeiras-XSF is one slice of a storage DPU's host-write path. It encrypts
sectors of 512 or 4,096 bytes with XTS-AES-256 (IEEE Std 1619) and converts
them between the separated and the interleaved (extended-LBA) metadata
layouts, with 8, 16 or 64 bytes of metadata a sector. Data and metadata
arrive on a 128-bit and a 64-bit AXI4-Stream and leave on a matching pair.
The slice has two AES-256 round engines on one on-the-fly key expander, a
tweak unit, 64 key slots and ten SRAM macros, full scan, an IEEE 1149.1 TAP
and March C- memory BIST. It is built in SystemVerilog and hardened flat on
ASAP7 with the OpenROAD flow scripts at 943 ps (1.06 GHz). Its derivative
`oeiras_xsf_e3` has three engines, for the DPU's 210 Gb/s from eight
slices, and is hardened in an outline of its own from the same RTL and
flow (doc/spec.rst, section 10).

![Routed slice](runs/routed.png)

The picture shows the routed slice of run R13 (ECO variant), whose
database the release runs of 1.1 and 1.2, R14 and R16, rebuilt with the
same hash: the die
and core outlines, the three data banks in the south row and the metadata,
key and egress macros in the north row, the standard cells in the corridor
between them, and the M8 and M9 supply mesh (signal wires left out).
Revision 1 changes no cell and no shape that it draws. It is drawn by
`make layout-png`, which drew the derivative's routed database of run R17
as [runs/e3_routed.png](runs/e3_routed.png) too.

## Releases

Release 1.0 is commit a6953f5 (run R11,
[runs/release_1_0.rst](runs/release_1_0.rst)), and release 1.1 is commit
51eaaa6 (run R14, [runs/release_1_1.rst](runs/release_1_1.rst) and
[runs/r14_release.rst](runs/r14_release.rst)). Each is rebuilt by checking
out its commit in a fresh clone with an empty build folder and running
`make signoff FLOW_CORES=10`, which signs off the base variant at a6953f5
and the eco variant at 51eaaa6. R14 read **SIGNOFF PASS** on release 1.1,
and `signoff run --release` on its build read **SIGNOFF PASS** too. What
release 1.1 changed since 1.0 is listed in runs/release_1_1.rst.

Release 1.2 is commit 324ee11, revision 1 of the slice, a change asked for
after tape-out of release 1.1 and made in metal only on its spare cells
(run R16, [runs/release_1_2.rst](runs/release_1_2.rst) and
[runs/r16_release.rst](runs/r16_release.rst); the change and its route in
[runs/r15_metal.rst](runs/r15_metal.rst)). R16 was one `make signoff
FLOW_CORES=10` from a fresh clone of 324ee11 with an empty build folder,
which signs off the metal variant: it read **SIGNOFF PASS**, and `signoff
run --release` on its build read **SIGNOFF PASS** too. Release 1.2 is
rebuilt the same way from its commit. R16 rebuilt release 1.1's stage
databases with R14's hashes and revision 1's with those of run R15h.

Release 1.3 is commit aa8d3a1, the three-engine derivative `oeiras_xsf_e3`
(run R17, [runs/release_1_3.rst](runs/release_1_3.rst) and
[runs/r17_release.rst](runs/r17_release.rst); its first runs in
[runs/d1_first_placement.rst](runs/d1_first_placement.rst),
[runs/d2_first_flow.rst](runs/d2_first_flow.rst) and
[runs/d3_full_run.rst](runs/d3_full_run.rst)). R17 was one `make
e3-signoff FLOW_CORES=10 SIGNOFF_ARGS=--record` from a fresh clone of
aa8d3a1 with an empty build folder: it read **SIGNOFF PASS** with every
own script passing, and `signoff run signoff/oeiras_xsf_e3.toml --release`
on its build read **SIGNOFF PASS** too. Release 1.3 is rebuilt the same
way from its commit; the commits after it change only the `make ci`
target (cb6931c), records and documents. Release 1.2 is still built by
`make signoff`, at its commit 324ee11 or at the head. The derivative
shares the committed RTL and flow scripts of release 1.2 and builds none
of its stages: its sources are revision 1's copies with `ENGINES` = 3
(e3/engines.patch, `make e3-src`), its flow runs the slice's flow targets
in build/flow_e3 with its own outline and floorplan script (e3/e3.mk), its
hold repair is flow/e3/eco.tcl, and its sign-off is
signoff/oeiras_xsf_e3.toml. No script that the two-engine flow reads up
to its final databases was changed: `git diff 324ee11` shows new files
under flow/e3 and scripts/unit_area.py, new Makefile targets, the sign-off
feed-point generator (whose output for the slice `make ci` checks) and the
hand-off script scripts/handoff_views.py, which takes the outline from the
environment where the derivative's make gives it and otherwise from
flow/config.mk as before. Release 1.2 was not rebuilt at the head to
compare its hashes with R16's.

Revision 1 changes two things at the ports (Oeiras-XSF Interface, sections
5 and 7.1):

- A sector whose slot has Encrypt metadata set while its format has 8-byte
  metadata leaves as in revision 0, with its protection information in
  clear, and with its error flag set. The flag follows the format and slot
  flags that the sector's packet started with.
- IDCODE reads 32'h1005_F001: version field 1, against 0 in releases 1.0
  and 1.1.

How it is built:

- The RTL and testbench of release 1.1 stay as they are, so `make` still
  rebuilds release 1.1's databases. eco/rtl.patch and eco/tb.patch give
  revision 1 in copies under build/metal (`make metal-src`), which
  eco/design.json names for sign-off; the patched copy is synthesized with
  the frozen script (`make metal-synth`).
- `make metal` runs flow/metal_eco.tcl on the eco variant's final database:
  it finds the logic from register names, takes seven spare cells (the
  nearest of each kind), moves four pins, and routes the 19 changed nets,
  the 90 kept nets whose wire ends on a pin at a gcell line (the DRT-1231
  rule of runs/r12_eco.rst, for every iteration of the router) and what the
  router moves around them. No cell is added, removed, moved or resized.
- signoff/oeiras_xsf_metal.toml signs off the metal variant with the
  slice's settings, a [frozen] table (base layers, pins, pin order,
  outline and clock tree of release 1.1's database) and goals of 0 cells
  added, removed, moved or resized and 6 ps of hold. `make signoff` now
  signs off this variant; `SIGNOFF_VARIANT=eco` and `=base` sign off the
  earlier databases.
- `make gds-layers` compares the GDS with release 1.1's layer by layer.

## Targets and results

The slice's figures are those of run R16, the release run of 1.2 at commit
324ee11, and the derivative's those of run R17, the release run of 1.3 at
commit aa8d3a1 (a fresh clone, one `make e3-signoff FLOW_CORES=10
SIGNOFF_ARGS=--record`, whose stage databases have the hashes of run D3), from
the sign-off command and the project's own scripts, unless a row names
another run. Figures that rest on the typical-only SRAM views are
estimates.

| Target | Specification | Slice, E = 2 (R16 unless named) | Derivative, E = 3 (R17 unless named) | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 943 ps | setup met in all five modes at SS, TT and FF, worst +14.9 ps (func, bist and jtag at SS), shift +614.1 ps, capture +297.0 ps | setup met in all five modes at SS, TT and FF, worst +4.6 ps (func at SS), shift +604.0 ps (make flat-top's table) | met; met |
| Hold at every corner | no violation | worst +6.9 ps at FF, +13.1 ps at TT, +18.4 ps at SS | worst +7.3 ps at FF (sign-off slack group 108 of 108; D2 missed with -6.3 ps on input ports before the ECO read the SDC again) | met; met |
| Hold margin for the top (own target, specification 9.6) | 6 ps at every corner and mode | +6.9 ps at FF (sign-off goal passes); in a one-instance top (make flat-top) +6.3 ps in func and +6.9 ps in shift at FF | sign-off goal +7.3 ps; make flat-top passes: +7.3 ps alone and +7.0 ps flat in func (+8.3 ps alone at the flat view's worst endpoint), +7.3 ps in shift at FF | met; met |
| TCK | 20 ns, asynchronous | met in every mode | met in every mode | met; met |
| Slew, capacitance, fanout | Liberty and SDC limits | worst slew 282.6 ps at SS and 284.0 ps at FF against 320 ps, capacitance 15.0 fF against 23.0 fF | worst slew 298.8 ps at SS and 279.6 ps at FF against 320 ps, capacitance 15.1 fF against 23.0 fF (electrical, 31 of 31) | met; met |
| Port-register skew | 5% of the period (47.2 ps) | 15.0 ps at most (capture; 11.0 ps in func) | 25.5 ps at most (capture; 17.6 ps in func, bist and jtag) | met; met |
| Clock tree pin slew (own budget, specification section 6) | 60 ps at TT | 0 pins over at SS, TT and FF (clock reports; the tree is release 1.1's) | 0 pins over at TT (worst 48.8 ps) and FF, 2 over at SS (clock_split_18/A at 70.9 ps and clkbuf_0 at 70.3 ps, both on the net of engine 0's clock gate, where the split's copies are left alone); spread 45.8 ps at SS (47.2 allowed); clock reports pass at SS, TT and FF. D2 had 70.5 ps at TT on clock_split_19's input, fed through a repeater since (flow/e3/cts_post.tcl) | met; met |
| Throughput | sector_cycles x engines / 3 at most 1,340 | 1,850 x 2 / 3 = 1,233 | 1,262 x 3 / 3 = 1,262 (bound 1,264 by the schedule, run D1) | met on RTL |
| Engines of the derivative (derivative's goal) | 3 | \- | 3 (bench, run D1) | met |
| Cells | about 50,000 | 77,085 placed, the same cells as release 1.1 | 89,834 placed (89,304 after synthesis) | over the estimate, size check passes |
| Outline | 1.2:1 at 56% after routing; die at most 40,000 um2 (slice) or 44,000 um2 (derivative), aspect 1.19 to 1.21 | 219.024 x 182.520 um die (39,976 um2, aspect 1.200), 56.2% | 226.800 x 189.000 um die (42,865 um2, aspect 1.200), 56.2% (flow/check_placed.tcl, final stage) | met; met |
| Spare cells (own target, specification 5) | groups at 1% of cell area, every flop within 20 um | 67 groups, 7 cells taken by revision 1, farthest flop 15.3 um | 77 groups, none taken, farthest flop 15.1 um | met; met |
| Pins | inputs west, outputs east, scan and TAP south | unchanged from release 1.1 (frozen pins and pin order pass) | the same sides, 299 west, 296 east, 55 south | met |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7, 0 router violations | M2 to M7, 0 router violations | met; met |
| Static IR drop | 2.4% at workload power | 1.13% (7.9 mV) at 99.0 mW | 1.09% (7.6 mV) on VDD, 1.03% (7.2 mV) on VSS at 108.0 mW | met; met (estimates) |
| Hold buffers | under 8% of cell area, by class | unchanged from release 1.1: 1.24% (hold classes pass) | 1.32% (hold classes pass) | met; met |
| Scan | 24 chains within one flop, lockups at clock and branch crossings | 24 chains of 469 and 470 flops, 50 lockups, shift simulation passes | 24 chains of 507 and 508 flops, 62 lockups, shift simulation passes | met; met |
| ECO discipline (own goals) | metal variant: frozen base layers, pins, pin order, outline and clock tree, 0 cells added, removed, moved or resized; derivative: hold repair with placement, pins, outline, clock tree and logic frozen | frozen passes, 150 nets rerouted; GDS against release 1.1: base layers identical, 13 metal masks differ | frozen passes; the ECO added 493 hold buffers and routed 3,623 nets | met; met |
| DRC, LVS | no error beyond a stock block's | both pass | both pass | met; met |
| Equivalence, netlist against RTL | proved | equiv (against the patched RTL's synthesis) and rtl (against the patched RTL) pass | equiv and rtl pass | met; met |
| Testbench on RTL and netlists | every run passes | bench and gatesim of the revision 1 testbench pass, BIST through the TAP included | bench passes on the RTL (16 of 16); gatesim passes (24 of 24, BIST through the TAP included) | met; met |
| Coverage | 90% of lines and branches | 99.2% and 99.2% | 99.7% and 99.4% | met |
| Mutants | 85% in all, 70% in control | 26 of 30 (86.7%), control 20 of 20; own proofs that the four survivors reach no port all pass and all controls fail (format_reset in 23 s) | 26 of 30 (86.7%), control 100%; the same four survivors, whose proofs pass on the derivative's RTL with their controls failing (make e3-formal, ten of ten) | met |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, chains, TAP map | built by make handoff from the metal variant; committed views equal R16's rebuilt ones (rebuilt, 11 of 11) | built by make e3-handoff; committed views equal R17's rebuilt ones (rebuilt, 11 of 11) | met; met |

## What is closed and what is open

Closed: releases 1.0, 1.1, 1.2 and 1.3 (runs R11, R14, R16 and R17).
Release 1.2 carries revision 1: the RTL and testbench patches, the
interface rows, the review of the patch (design review rows V1 to V4), the
metal stage with its [frozen] table and goals, the GDS comparison, the
hand-off views and CI's revision 1 runs. The format_reset proof left over
from release 1.1 now takes 16 to 23 s (three timed runs of 16 to 18 s, 17 s
in run R15g and 23 s in R16) against 19 min 29 s in R14, and its control
still fails. Release 1.3 carries the three-engine derivative: its sources,
outline, floorplan, clock tree rule, hold ECO, sign-off configuration,
review (design review rows T1 to T7), hand-off views under handoff/e3 and
CI jobs. R17 read SIGNOFF PASS in its make e3-signoff with every own script
passing and with signoff/pending empty, and `signoff run --release` on its
build read SIGNOFF PASS. CI passes in 17 min 44 s (above).

Open, none of them a miss of a specification limit or of a sign-off
check:

- The derivative's hold ECO routes only the changed nets and their
  neighbours, but its router still passes over the whole die: 27.9 min in
  R17 against 65.5 min for the base route.
- At SS two clock-tree pins on engine 0's gate net read 70.9 and 70.3 ps.
  The own 60 ps budget is judged at TT, where the worst pin reads 48.8 ps;
  the derivative's clock tree rule leaves copies on a gate's net alone.
- The derivative's clock tree step inserts 1,481 hold buffers, against
  1,052 before its rule (D2): the registers under the fed net arrive 10 to
  16 ps earlier. Hold buffers stay at 1.32% of cell area.
- The comment of the derivative's locked limits still quotes the area
  estimate made before the first synthesis (design review row T7).
- Release 1.2 was not rebuilt at the head to compare its hashes with R16's
  (see Releases).

The following items of the slice are open, and none of them is a miss of
a specification limit or of a sign-off check:

- Revision 1 changes 13 of the metal masks (M1 to M7 and V1 to V6), not
  two or three. The 19 changed nets are routed whole, the DRT-1231 rule
  routes 90 more, and the router moves neighbours. Routing only the changed
  nets, with every other net held as special wires, left corner-spacing
  misses that the router does not check against special wires (runs R15c
  to R15f, runs/r15_metal.rst).
- Hold at FF is +6.9 ps on revision 1 against +7.8 ps on release 1.1
  (a rerouted SRAM write-data net), above the goal of +6 ps.
- The ECO of release 1.1 still routes every signal net again (1 h 08 min
  at ten threads in R14).

Decisions: the clock tree is the tree builder's H-tree with the project's
hooks, and the plan's own trunk to the core centre with four quadrant
branches is not built, for the reason given in the specification, section
6 (four separately built quadrant trees would have to be balanced against
each other by hand). Both counts use this tree.

## Using the repository

The project needs these tools, installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD and the OpenROAD flow
scripts with the ASAP7 platform, Yosys with read_slang, SymbiYosys,
Verilator 5, Icarus Verilog 13, KLayout with its Python module (the Python
that `PYTHON_EXE` names, for `make gds-layers`), GNU patch, and python3
with the `cryptography` package.

The test command, which CI runs through `.ci/run`, is

    make ci

It checks that the sign-off feed points match the bump grid and that the
TAP register map matches the RTL and doc/interface.rst, runs the
reference model's checks, the four-state run, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with
the placed-design check, `signoff run --early` on the placed database, and
the revision 1 testbench's `+test=revision` and `+test=tap` runs on the
patched RTL (`make metal-bench`), and for the derivative its feed points,
the same five function groups, the flow through global placement with the
placed-design check, and the early sign-off. After the shared steps it
runs four jobs side by side, each with `CI_CORES` cores (default 4): the
function checks of each count and the placed design of each count. Each
job's log is printed with its exit status, and any job failing fails the
target. In a fresh clone with an empty HOME, `.ci/run` passed in 17 min
44 s at 0da4b42 with nothing beside it, and in 18 min 56 s at cb6931c
beside the ten-thread release run R17.

Other targets: `make model`, `make bench` (the bench runs on the RTL),
`make fourstate`, `make synth`, `make floorplan`, `make place`, `make
check-placed`, `make report-placed` (placed timing by mode, the stage-A
endpoints and the SLVT share), `make scan-shift` (a pattern through every
chain of the stitched netlist, read from its chain definition), `make cts`,
`make groute`, `make route`, `make final`, `make eco` (slew split and
hold repair to 8 ps on the routed database with its own extraction, and
the route of the signal nets on their guides), `make metal-src`, `make
metal-bench` (revision 1's bench runs on the patched RTL, or those of
`METAL_RUNS`), `make metal-synth`, `make metal` (revision 1 on the spare
cells), `make gds-layers` (layers changed against release 1.1), `make
handoff` (the views below), `make spare-leakage` (the spare cells' leakage
at TT), `make handoff-sdc-check`, `make flat-top` (the slice in a
one-instance top, against the slice alone, at FF and SS in func and
shift), `make formal` (the proofs of tests/formal, one after another),
`make layout-png` and `make signoff` (the whole rebuild with both ECOs,
the hand-off views, the sign-off command with every group on the metal
variant, and the project's own scripts through `make signoff-scripts`;
`SIGNOFF_ARGS=--record` renews runs/signoff.csv, and `SIGNOFF_VARIANT=eco`
or `base` signs off release 1.1's database or the one before the hold
ECO).
Results go under `build/`.

The derivative's targets are `make e3-src` (revision 1's copies with
`ENGINES` = 3 under build/e3), `make e3-bench` (the twelve bench runs on
them, or those of `E3_RUNS`), `make e3-fourstate`, `make e3-formal` (the
proofs of tests/formal on the derivative's copies), `make e3-units` and
`make metal-units` (cells and area by unit, counted by
scripts/unit_area.py), and every stage and check of the slice's flow
prefixed with `e3-` (`make e3-synth`, `e3-place`, `e3-check-placed`,
`e3-report-placed`, `e3-cts`, `e3-groute`, `e3-route`, `e3-scan-shift`,
`e3-handoff`, `e3-handoff-sdc-check`), which run in build/flow_e3 with the
derivative's outline and floorplan script. `make e3-final` adds the hold
ECO of flow/e3/eco.tcl and the final database, and `make e3-signoff` is
the derivative's whole rebuild with its views, the sign-off command on
signoff/oeiras_xsf_e3.toml and its own scripts (`make e3-signoff-scripts`).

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
