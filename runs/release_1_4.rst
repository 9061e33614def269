.. ----------------------------------------------------------------------------
.. release_1_4.rst    Release 1.4, the derivative in the slice's outline
.. ----------------------------------------------------------------------------

##########################
Oeiras-XSF Release 1.4
##########################

Release 1.4 is commit 66ce246, the three-engine derivative
``oeiras_xsf_e3`` with its standard-cell area recovered, in the outline
and with the pins of the slice of release 1.2. Run R18 built it with one
``make e3-signoff FLOW_CORES=10 SIGNOFF_ARGS=--record`` from a fresh clone
of 66ce246 with an empty build folder, and ``signoff run
signoff/oeiras_xsf_e3.toml --release`` then ran on the same build. The run
is recorded in the R18 run record, and the trials and the first full run
in the A1 to A4 run record.

Changes since 1.3
=================

The derivative's ports, registers, TAP map (IDCODE 32'h1005_F001
included), flops and cycles are those of release 1.3. Its die is the
slice's, 219.024 x 182.520 um (39,976 um2, 7% less than 42,865 um2), its
signal pins sit at release 1.2's positions, layers and order, and its
supply pins and bump grid are the slice's. The cells take 11,047 um2 at
the final stage against 12,531 um2 (-11.8%). Oeiras-XSF Specification,
section 11 gives the plan and the result, and Oeiras-XSF Integration
Notes, section 12 the slot for the top.

- RTL: the AES S-box is computed in GF((2^4)^2) (rtl/xsf_sbox.sv), proved
  equal to release 1.3's table for every input (tests/formal/sbox, whose
  control fails). No other RTL changed.
- Sources: rtl/ holds revision 1 at three engines, the patches of
  releases 1.2 and 1.3 folded in; the bench is the locked testbench with
  revision 1's patch; the slice's variants and configurations left the
  head.
- Flow: ABC maps for area; every pin is placed from flow/slice_pins.txt
  and held to it by flow/check_placed.tcl and ``make pin-check``; the
  tree step gives a clock gate a stronger cell when its loads' slew is
  over the split's target; the clock reports judge 60 ps at SS, TT and
  FF; the hold ECO (flow/eco.tcl) routes only the changed nets.
- Sign-off: own goals of the die (at most 39,977 um2) and of the cells
  (10,530 to 11,099 um2 without taps).

Verdicts
========

The following table gives the verdict of each run.

=====================================  ======================================
Run                                    Verdict
=====================================  ======================================
R18 make e3-signoff (sign-off          SIGNOFF PASS: 30 passed, N/A
command)                               antenna, levels, faults, record;
                                       own scripts passed, make formal
                                       twelve of twelve; exit 0 after
                                       2 h 29 min
R18 signoff run --release              SIGNOFF PASS: 31 passed, N/A
                                       antenna, levels, faults; 18 min
                                       53 s
=====================================  ======================================

The derivative's figures, each from R18: setup +36.8 ps at SS, hold +7.2
ps at FF (+5.0 ps in a one-instance top), 99.6 mW at TT, static IR 1.13%
on VDD and 1.09% on VSS, 56.5% routed utilization of the 219.024 x
182.520 um die, 10,908 um2 of cells without taps, 75,859 placed cells, 24
scan chains of 507 and 508 flops, 0 clock-tree pins over 60 ps at any
corner, and 1,262 cycles for a 4,096-byte sector with 64 encrypted
metadata bytes (bench).

Hand-off views
==============

``make e3-handoff`` (the same target as ``make handoff``) builds the
views from R18's final database into build/flow/handoff. The LEF, the
three Liberty models and the chain definition are the derivative's own,
and a comparison of the PIN blocks of its LEF with release 1.2's finds
no difference, supply pins included; the five
SDCs and the TAP map equal the slice's. They are committed under
handoff/e3, and R18 rebuilt every one of them (rebuilt, 11 of 11): the
LEF, SDCs, chain definition and TAP map byte for byte, the three Liberty
models entry by entry. The Liberty models rest on the typical-only SRAM views at every
corner, so their SRAM figures are estimates.

Open at release
===============

None of the following is a miss of a specification limit or of a sign-off
check.

- In a one-instance top the hold at FF in func reads +5.0 ps against +7.4
  ps alone. The block keeps its 6 ps margin alone, and the flat figure
  stays positive, but it is 2.0 ps lower than in release 1.3.
- The hold ECO routes only the changed nets, but its router passes over
  the whole die: 25.5 min in R18 against 40.6 min for the base route's
  router.
- The tree step's hold repair inserts 1,299 (run A3) of the 1,927 hold
  buffers at the final stage (R18);
  hold buffers are 1.29% of cell area.
- Clock gating of the enabled flops, writing the key pair straight to
  the key table and the smallest drive strengths were weighed and not
  taken (Oeiras-XSF Specification, section 11.2).
- Releases 1.2 and 1.3 were rebuilt at their commits only through the
  floorplan (A1 to A4 run record, section 5).
- The comment of the derivative's locked limits still quotes the area
  estimate made before the first synthesis (Oeiras-XSF Design Review, row T7).
- The rtl check leaves 35 of its 38,652 compare points on 20,000 random
  cycles rather than a proof, as in every release run since R10.
