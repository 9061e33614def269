# ----------------------------------------------------------------------------
# design_review.py    Writes the review table of design_review.rst
# ----------------------------------------------------------------------------
# Usage: python3 doc/design_review.py > doc/design_review.rst

import textwrap

ROWS = [
    ('R1',
     'Setting run during traffic switches every wrapper to the BIST port while both inputs still take beats. Beats are lost, and later sectors leave under an all-zero key with their slots still valid. An rst_n pulse with run held restarts March C- with the inputs open.',
     'Serious',
     'A run request closes the inputs at a packet boundary and starts March C- only after the slice has drained. tready stays 0 until run is cleared. The start clears slot flags, format table and staging pointers.',
     'mbist (run set mid-packet with m_data stalled, later sector on a formerly loaded slot), resets (rst_n with run held)',
     'pass, S1'),
    ('R2',
     'A trst_n sampled at tck does nothing while tck is stopped, so the run bit keeps its power-up value and March C- can start by itself after rst_n.',
     'Serious',
     'trst_n clears the TAP controller, IR and run bit asynchronously on DFFASRHQNx1 flops, with release synchronized to tck and tms held at 1 for two tck edges.',
     'fourstate (trst_n with tck at 0), tap on the final netlist',
     'pass, F1 and R4 (tap and mbist runs on the final netlist of R2)'),
    ('R3',
     'With m_meta stalled and 32 sectors of one format in the egress, a rewrite of that format makes the egress frame them anew, and m_meta falls out of step with m_data.',
     'Serious',
     'The format is decoded once, and the descriptor carries sector size, metadata size, output layout and encrypt flag to the egress.',
     'stalls (m_meta held for 32 sectors while their format is rewritten)',
     'pass, S1'),
    ('R4',
     "A packet that ends early leaves an earlier sector's plaintext in its bank, and the loader encrypts it under the new sector's key. A tkeep hole needs two shift amounts in one beat.",
     'Serious',
     'Every byte not received, partial sector or hole, is written as zero and flags its sector, and the cipher feeds zero past the received bytes (S5).',
     'errors (tlast at beats 0, 1 and 255, a 257-beat sector, holes, after full sectors in every bank)',
     'pass, S1'),
    ('R5',
     'The fail flags cross to tck with nothing to qualify the capture, so a poll during a run samples changing bits and the crossing check finds no qualifier.',
     'Minor',
     'A tck holding register loads the results when the synchronized done rises (pass bits, S6).',
     'mbist (status poll during the run), sign-off crossings',
     'pass, S1 and R4 (crossings, qualified by the synchronized done)'),
    ('R6',
     "With 8-byte protection information and interleaved output, clear metadata reaches the output buffer about 28 cycles before the sector's last ciphertext blocks and leaves inside the data.",
     'Serious',
     "Clear metadata is parked in a 64-byte register at the output buffer and released after the sector's last ciphertext block.",
     'formats (every clear-metadata format, both sizes, both output layouts, back to back)',
     'pass, S1'),
    ('R7',
     'With the input layout taken from the format, metadata leading on s_meta and metadata split from an interleaved packet share one macro in arrival order and are paired with the wrong sectors.',
     'Serious',
     'The metadata ring has one writer at a time and one entry a sector, in sector order, under the admission rules of S1.',
     'review (input layout changed packet by packet with s_meta early and late), stalls (s_meta 32 sectors ahead)',
     'pass, S1'),
    ('R8',
     'The engines write 2E results 28 cycles after loading whatever m_data_tready does. Without a rule a stall loses a batch, and an admission check at load time stretches a batch to about 34 cycles (about 1,528 cycles a 4,096 + 64 sector).',
     'Serious',
     'The cipher stalls as one through its clock gates when the output buffer cannot take an unloading batch. The buffer holds 2E blocks and one sector of clear metadata.',
     'workload (FIGURE sector_cycles), stalls (random tready on both outputs)',
     'pass, S1: 1,850 cycles at E = 2, limit 2,010'),
    ('R9',
     'scan_en held constant in all five modes leaves its net to every SE pin untimed, and sign-off rejects an inserted enable that keeps one value in every mode.',
     'Serious',
     'scan_en is free and timed in capture.',
     'report_checks from scan_en in capture at SS and FF',
     'pass, R1: +4.93 ns setup at SS, +61 ps hold at FF; R6: constrained and setup pass in capture at every corner'),
    ('R10',
     'Each of the 1,500 macro input pins needs about 55 ps of hold at FF, about five buffers a pin. That is 4 to 7% of the cell area, and with port and shift repair it breaks the 8% limit.',
     'Serious',
     'Macro clocks lead their wrapper registers by at least 55 ps at FF, and the 8% is shared out by path class.',
     'hold-buffer area by class and macro-pin hold at FF after the clock tree',
     'pass, R6: leads 70.8 to 142.8 ps at FF, no macro hold buffer, 3.05% in all with every class within its share'),
    ('R11',
     'The stage-A budget of about 780 ps leaves out clock-to-QN of 77 to 94 ps at SS under the 5% derate. An S-box sized to it misses by about 50 ps on every engine, and repair pushes S-boxes to SLVT past the 25% cap.',
     'Serious',
     'Stage A is restated as about 730 ps for the S-box and its wires, and whitening stays in stage B.',
     'stage-A endpoints at SS after placement, with the SLVT share',
     'pass, P5: +38.9 ps on 256 endpoints, SLVT 4.6%'),
    ('R12',
     'With clk and tck asynchronous in every mode, the lockup-latch links where a chain changes clock are never timed or repaired for hold.',
     'Minor',
     'In shift and capture both clocks come from one tester edge and are timed together.',
     'shift-mode timing through DLLx1 at SS and FF, scan shift simulation',
     'R6: shift simulation of the final netlist passes, shift-mode setup met; hold open on one scan_in path (-11.6 ps at SS), no lockup-latch miss'),
    ('S1',
     'A change of input layout on an empty ring (separated A with late s_meta, interleaved B, separated C, or s_meta running ahead) pairs metadata with the wrong sector or hangs.',
     'Serious',
     's_meta is taken only while a started separated packet awaits its s_meta tlast, and an interleaved packet is started only when none is outstanding.',
     'review (layout change with s_meta early and late), stalls',
     'pass, S1'),
    ('S2',
     'A BIST request closes s_meta while a started separated sector still needs its metadata, so the slice never drains.',
     'Serious',
     's_data closes at its packet boundary, and s_meta stays open until every outstanding s_meta tlast has arrived. Then the slice drains and March C- starts.',
     'mbist (separated packet awaiting late metadata when run is set)',
     'pass, S1'),
    ('S3',
     'After BIST has cleared the format table, a separated packet with an undefined format cannot be paired with its s_meta packet, so later sectors carry the metadata of their predecessors.',
     'Serious',
     'The input layout is s_data_tuser[73]. An undefined format discards the data packet and, if separated, its s_meta packet, and returns one zero beat with the error flag.',
     'errors (undefined format with its s_meta packet), mbist (traffic after the table is cleared)',
     'pass, S1'),
    ('S4',
     'When two sectors share a beat, the output error flag has no defined sector.',
     'Serious',
     'm_data_tuser describes the sector whose first byte is in the beat, and a sector starts only after its data and metadata have fully arrived.',
     'errors, formats (tuser checked on every beat)',
     'pass, S1'),
    ('S5',
     'A 620-byte interleaved packet in a 512 + 8 format ends inside its second sector, and one rule completes it with zeros while another drops the bytes after the last whole sector.',
     'Minor',
     'Every partial last sector is zero-filled and flagged. Only surplus s_meta bytes are dropped.',
     'errors (620-byte interleaved 512 + 8 packet)',
     'pass, S1'),
    ('S6',
     'A core reset during the transfer of the BIST results to tck can make a failing macro read as passed.',
     'Serious',
     'Pass bits cross instead of fail flags. They reset to 0, are cleared at the start of a run and are set only on a clean completion.',
     'reset_cdc (resets across the done and pass transfer with a stuck macro), mbist with a stuck macro',
     'pass, S1'),
    ('D1',
     'The macro clock lead is bounded at FF only. The access time is typical-only while the tree slows at SS, so a 140 ps lead at FF is about 235 ps at SS and read-data capture misses hold there by about 60 ps.',
     'Serious',
     'The leads are reported at SS as well (R9 tree step: 91 to 147 ps), and the read paths\' hold at SS is repaired by the flow at both corners and checked by sign-off, not taken from the lead.',
     'clock report at SS, sign-off hold at SS',
     'R9: hold met at SS in every mode (worst +20.2 ps), leads 87.6 to 146.8 ps at SS'),
    ('D2',
     'The stage-A table leaves 723 ps, not about 730, and with the clock slew of the engine leaves at SS (about 60 to 85 ps) clock to QN is 100 ps, which leaves about 717 ps.',
     'Serious',
     'The table takes clock to QN at 40 to 80 ps of clock slew and gives the S-box 717 to 740 ps. Setup is judged by the flow and sign-off at SS.',
     'sign-off setup at SS in every mode',
     'R9: setup met, worst +21.3 ps at SS'),
    ('D3',
     'A lockup between a falling-edge and a rising-edge flop on different tck branches adds a shift stage that the chain definition does not show.',
     'Serious',
     'No lockup goes on a link between opposite edges, which is half a period already. The scan shift simulation checks every chain\'s length against its definition.',
     'scan shift simulation of the final netlist',
     'R9: shift simulation of the final netlist passes, 24 chains, 1,004 cycles'),
    ('D4',
     'Sign-off adds the 2.5 mW of each macro to the power of its Liberty view, so the macros count more than the 25 mW that the specification asks for.',
     'Minor',
     'Kept, because it errs on the safe side. Section 9.4 counts 54.8 mW for the ten macros, 29.8 mW from their Liberty views and 25 mW added.',
     'sign-off ir',
     'R9: 1.13% (7.9 mV) at 98.9 mW'),
    ('D5',
     'scan_mode rising while trst_n is low releases the TAP reset, which the scan-mode section leaves undefined.',
     'Minor',
     'scan_mode may rise only while trst_n is high (Interface, section 10).',
     'tap run (trst_n in scan mode)',
     'M4: pass'),
    ('D6',
     'Section 6 describes the macro clock branch both as one buffer halfway to the tap and as a chain of repeaters from the tap.',
     'Minor',
     'Only the chain of repeaters is described.',
     'review of section 6',
     'fixed in the text'),
    ('D7',
     'Section 5 quotes 1,850 cycles where section 2.1 derives 1,852, the falling-edge TAP chain head has 0.97 ns inside, not 5.97, and the die width grid is the M5 pitch, not M4, while the north macros\' M4 pins sit half a pitch off the M4 tracks.',
     'Minor',
     '1,850 is the bench figure and 1,852 the bound. The core is 656 rows high, so its top (179.28 um) lies on the M4 grid, and the M5 straps keep 0.35 um from every macro pin edge, after detailed routing found no path to two north macros\' pins.',
     'review of sections 5 and 9.5, routing',
     'R9: 0 router violations after the change'),
]

LAYOUT_ROWS = [
    ('L1',
     "Run R6 routed at 54.1% utilization, under the specification's 56%, and the placed-design check accepted 50% to 56% after routing.",
     'Serious',
     'The outline is locked at a die of at most 40,000 um2 with an aspect of 1.19 to 1.21, and the die is now 219.024 x 182.520 um (39,976 um2, aspect 1.200). The final window of flow/check_placed.tcl is 55.5% to 57%.',
     'flow/check_placed.tcl at the final stage, sign-off goals',
     "R9: fails on R2's routed database, on the old die (54.3%), passes on R9 (55.8%), goals pass"),
    ('L2',
     'Chains cut in south-to-north bands put the heads and tails of the northern chains up to the core height from their scan pins on the south edge. The worst hold path of R6 (-11.6 ps at SS) ran 180 um from scan_in[3] to a head in the north-west corner.',
     'Serious',
     'flow/scan_stitch.tcl gives each chain a vertical strip, north up its western half and back south down its eastern half, and moves its scan_in and scan_out pins to the south edge below its first and last flop (Oeiras-XSF Integration Notes, section 1.2).',
     'flow/check_placed.tcl (every chain end within 60% of the core height of its pin), sign-off hold, scan shift simulation',
     'R9: ends 8.5 to 99.8 um from their pins at placement and at most 75.3 um on the final database, hold met (worst +0.3 ps at FF, +20.2 ps at SS), shift simulation passes'),
    ('L3',
     "Lockup latches were placed at the quadrant borders of the plan's trunk, which was never built, and not at the top-level branches of the built tree.",
     'Serious',
     'The stitch places a lockup where a chain changes clock. flow/scan_lockups.tcl, run by the clock-tree hook once the tree is final, reads the top-level branches from the built tree, adds a lockup at every link between flops of one edge on different branches and writes the chain definition again.',
     'flow/check_placed.tcl, which follows each chain through the netlist and fails on a link across clocks or top-level branches without a lockup',
     'R9: 78 crossings at the tree step and 82 on the final database, none without a lockup. Fails on a copy with scan_lockup_1 removed (1 without).'),
    ('L4',
     'The clk register arrivals of R6 spread over 124 ps at SS, 13% of the period, with setup met by 13.9 ps.',
     'Serious',
     "The Oeiras-XSF Specification, section 6, sets a skew budget: a spread of 5% of the period (47 ps), launch after capture of 30 ps on the worst setup paths, and port registers within 47 ps of their mean. The tree hook leaves the builder's nets as built, and the trunk and macro branches have repeaters of their own.",
     'flow/report_clocks.tcl on the final database at SS, TT and FF, which fails over any budget, and sign-off port skew',
     'R9: 34.5 ps spread and 10.0 ps launch after capture at SS, extracted (R6: 124 ps), port registers 15.2 ps, clock report passes'),
    ('L5',
     "The ECO stage did not route (R7). Both tries on R6's database ended in a crash or a million violations in the first iteration, and on R9's database the router stopped on pins of untouched neighbours without access point (DRT-1231).",
     'Serious',
     "Extraction in the routing session rewrote the routed wires, so flow/eco_extract.tcl extracts them in a session of its own. flow/eco.tcl reroutes the nets of every changed cell and of its unchanged neighbours within two sites in its own row and the rows above and below, and where the router still stops on DRT-1231 it destroys the signal wires of that pin's cell and routes again.",
     'make eco on the routed database, runs R9 and R10',
     'open: the repair adds 186 hold buffers at a 5 ps margin, and every R10 try stops on DRT-1231 at the same flop pin, and the whole-die route of the retry had not ended when the work stopped (2,773 violations in its fourth iteration); make signoff signs off the base database, which needs no ECO'),
    ('L6',
     'The layout picture showed the signal wires over everything, so the floorplan could not be read.',
     'Minor',
     'make layout-png draws the die, the macro outlines with their names, the standard-cell area and the M8 and M9 mesh from the database, and leaves the signal wires out (scripts/layout_shapes.py, scripts/layout_png.py).',
     'make layout-png on the final database',
     "R9: the routed picture of the README"),
    ('L7',
     'The testbench did not show that scan_mode holds the TAP reset inactive, and the ports in scan mode were specified only by the bypass of the rst_n synchronizer.',
     'Serious',
     'Scan mode is specified port by port in the Oeiras-XSF Interface, section 10. The new tests showed that the stream handshakes followed the synchronized rst_n in scan mode, and the handshake mask now also closes with rst_n there.',
     'tap (trst_n with scan_mode 1 keeps the controller, IR, run bit and holding register, BYPASS with trst_n low), resets (traffic, key write and one-edge rst_n in scan mode, access in the first cycle after it)',
     'M4: pass after the RTL change. R9: bench and gatesim pass (every run on the RTL and both netlists).'),
]

RELEASE_ROWS = [
    ('E1',
     'Flat timing of the slice inside its top reads hold worse than the slice alone, so the top sees misses that the slice\'s sign-off does not. R11 left +0.3 ps at FF, and its flat view reads -1.6 ps.',
     'Serious',
     'The loss was measured in a one-instance top (make flat-top): -1.9 ps at the worst endpoint in func at FF, up to 5.4 ps at a port-fed endpoint near the limit, because the port nets lose their parasitics when the SPEF is read under the instance path. The slice keeps 6 ps of hold margin at every corner and mode (Oeiras-XSF Specification, section 9.6).',
     'make flat-top in make signoff, the goal hold_slack_ns of signoff/oeiras_xsf_eco.toml',
     'R11f: flat hold -1.6 ps (func) and -0.7 ps (shift) at FF, SS unchanged. R12: sign-off hold +7.2 ps at FF, +14.7 ps at TT, +21.9 ps at SS, goal met; flat +6.8 ps in func but -5.1 ps in shift at FF (u_mbist.u_run_sync.sample, launched on tck, 14.6 ps lost). R13, with hold from tck to clk repaired with 15 ps more (section 9.6): sign-off hold +7.8 ps at FF, +14.2 ps at TT, +17.0 ps at SS, goal met; flat +5.4 ps in func and +6.8 ps in shift at FF, SS unchanged, make flat-top passes'),
    ('E2',
     'The ECO stage never routed: every try on R10 stopped on DRT-1231 at state_b[102]/SE.',
     'Serious',
     'The access points were read before and after legalization (R12a): no cell takes the pin\'s access, but a kept wire ends on the pin at a worker edge where the worker has no access point to it. A rule routes such nets again, and since the router then stopped on another kept wire in its third iteration (R12e, try 1), the ECO routes every signal net anew on its guides and keeps the clock wires.',
     'make eco in make signoff, sign-off of the eco variant',
     'R12: 275 hold buffers, route 1 h 08 min at ten threads, 32.1 GB, 0 violations, setup +16.9 to +14.0 ps in the ECO\'s timing, three high-fanout nets over the slew limit (row E11). R13: 270 hold buffers and 7 buffer copies, route 1 h 15 min at ten threads, 32.3 GB, 0 violations, setup +12.6 to +19.0 ps in the ECO\'s timing'),
    ('E3',
     'Nothing held the ECO to its discipline, so a repair could move cells, change logic or the tree unseen.',
     'Serious',
     'signoff/oeiras_xsf_eco.toml has a [frozen] table that starts from the base\'s routed database and keeps placement, pins, pin order, outline, clock tree and logic. Fill cells, which the ECO removes and places again, are excepted.',
     'sign-off frozen check of the eco variant',
     'R12: frozen passes placement, pins, pin order, outline, clock tree and logic (275 cells added, 0 moved, removed or resized, 54,606 nets rerouted). R13: passes, 277 cells added, 0 moved, removed or resized, 54,701 nets rerouted'),
    ('E4',
     'Hold repair to a margin could grow the hold buffers past their share.',
     'Minor',
     'The ECO repairs to 8 ps and the hold-class script checks every class of the final database.',
     'flow/hold_classes.tcl in make signoff',
     'R12: 1.26% of the cell area in all (port 0.46%, scan 0.39%, other 0.40%, macro 0), every class within its share (R11: 0.98%). R13 and R14: 1.24% (port 0.47%, scan 0.36%, other 0.41%, macro 0)'),
    ('E5',
     'The slice had no spare cells, so any fix after tape-out needed new base layers.',
     'Serious',
     'flow/spare_cells.tcl places 67 groups of 14 cells (1% of the standard-cell area) after global placement, at flops chosen in farthest-point order, inputs tied low, outputs open, dont_touch but for the flop, off the chains, named by group (Oeiras-XSF Specification, section 5).',
     'flow/check_placed.tcl (groups complete, inputs tied, outputs open, every flop within 20 um of a group, utilization with spares), every sign-off check of the eco variant',
     'R12: 67 groups, every flop within 15.3 um of one, 56.2% routed with spares. R13 and R14: the same, and every sign-off check passes with them'),
    ('E6',
     'Mutants 14, 18, 20 and 23 survived in R11 and had no better test.',
     'Minor',
     'Each was shown to reach no port in any cycle, so no bench run can catch it: an own SBY proof compares the patched RTL with the RTL at the ports (18 on xsf_mbist from a free start state, 24 on xsf_meta_stage under a proved ingress write rule, 20 on xsf_ingress and 14 on the whole slice; 18, 20 and 14 by k-induction with lemmas), and fails on a control mutant of the same statement (of line 821 for 20) that changes a port. The command\'s own proofs of the four stopped at their frame limit, so they stay survivors in its report.',
     'make formal (tests/formal), run by make signoff',
     'Ten tasks, all as expected (four mutants proved, six controls failed), 22 min 42 s at four cores; the command reads 26 of 30 and 20 of 20 as before. R13: the proof of 18 (abc pdr) did not converge in 19 minutes on the same model and was stopped; each proof now fails after 30 minutes. The proof of 18 was rewritten for k-induction with lemmas on the settle counter (51eaaa6). R14: ten tasks as expected, 18 proved in 7 s, the longest (14) in 19 min 29 s'),
    ('E7',
     "The rtl row named only unmatched points, while the check's points file also reads one register that differs (m_data_tkeep), one undecided (u_ingress.bank_wr_req) and lockups only in the final netlist.",
     'Minor',
     'The pending row states what the points file says.',
     'signoff/pending, sign-off rtl check',
     'R12: the points file equals R11\'s line for line. R13, with 50 lockups in place of 82: rtl passes (7 of 7) and the row is removed'),
    ('E8',
     "The command's clock_skew figure (53.5 ps) and the clock report's 34.5 ps spread disagreed with no reason given.",
     'Minor',
     'The command counts the lockup latches at their falling edge and takes the midpoint of early and late latency. Section 6 of the Oeiras-XSF Specification gives the pins and the reason.',
     'reproduction on R11 in OpenSTA',
     'R11: both figures reproduced, 53.5 ps from u_cipher.buffer_data[82] (rising, 309.6 ps) to scan_lockup_69 (falling, 363.1 ps)'),
    ('E9',
     'flow/floorplan.tcl typed the SRAM widths and heights.',
     'Minor',
     'The sizes are read from the masters.',
     'floorplan stage',
     'R12: the ten SRAMs are placed as in R11'),
    ('E10',
     'With the spare cells the placement moved, and leaf-buffer inputs on H-tree branches 54 um long reached 67.6 ps of clock slew at TT, over the 60 ps budget (R12, 11 pins).',
     'Minor',
     'After CTS each tree net over 42 ps at SS with estimated wires gets a copy of its driver on the same input, each copy driving the loads on one side; the macro tap search takes the measured branch delay as its allowance (Oeiras-XSF Specification, section 6).',
     'flow/report_clocks.tcl at SS, TT and FF in make signoff',
     'R13a: 14 nets split, worst clk tree pin 34.6 ps at TT (estimated). R13: see the clock report row of runs/r13_release.rst'),
    ('E11',
     'The ECO routes every signal net anew, and three high-fanout nets that the base left near the limit rose to 337.5 ps of slew at SS (R12), over 320 ps.',
     'Serious',
     'Ahead of its repair the ECO gives each net within 15% of the limit on the base wires a copy of its driving buffer for the farther half of its loads, which adds cells and resizes none (Oeiras-XSF Specification, section 9.7).',
     'sign-off electrical and frozen checks of the eco variant',
     'R13: 7 nets split, worst slew 282.7 ps at SS and 284.0 ps at FF, electrical and frozen pass'),
]

REVISION_ROWS = [
    ('V1',
     'Revision 1, format 0 of 512 + 8 bytes interleaved, slot 3 with valid 0 and encrypt 1, one 520-byte packet on slot 3: the new row says ciphertext with the protection information in clear, the unloaded-slot row says S + M zero bytes, and the table does not say which wins.',
     'Minor',
     'Interface section 5 now says that an unloaded slot or an undefined format gives its own row whatever the encrypt flag. The RTL already did so (520 zero bytes, error 1, as in revision 0).',
     'revision (unloaded slot with the flag set, an undefined format and the reserved size code with the flag set)',
     'pass on the patched RTL (make metal-bench)'),
    ('V2',
     'Revision 0, the same misconfigured slot, a 620-byte packet: sector 1 is partial and flagged, which the row text "the same output with error 0" contradicts.',
     'Minor',
     'The row now reads "no error from this cause" for revision 0.',
     'revision (partial last sector with the flag set and clear)',
     'pass on the patched RTL (make metal-bench)'),
    ('V3',
     "The IDCODE field table gave the version reset as 4'h1 only, and named releases where the rest of the document names revisions.",
     'Minor',
     "doc/tap_map.py gives the field as 4'h1 in revision 1 and 4'h0 in revision 0, and section 5 maps revisions to releases.",
     'make ci (doc/tap_map.py --check) and make metal-src (--rtl-revision 1 on the patched copy)',
     'pass'),
    ('V4',
     'A configuration packet that rewrites the slot flags or the format while earlier sectors wait in the egress: a sector leaves the cipher only once m_data has taken it, so its first m_data beat, which carries the flag, always leaves before the rewrite is applied. The case shows stream order only.',
     'Minor',
     'None needed, since section 4.3 allows it. The descriptor carries the flag from the packet start in any case.',
     'revision (rewrites behind sectors held at m_data and at m_meta)',
     'pass on the patched RTL (make metal-bench)'),
]

HEAD   = ("ID", "Failing case", "Severity", "Fix", "Covered by", "Result")
WIDTHS = [4, 40, 8, 36, 30, 22]

DERIVATIVE_ROWS = [
    ('T1',
     "The first outline (228.096 x 190.080 um) scaled R13's routed cells by the synthesis at E = 3 against revision 1 at E = 2 (9,411 um2), but R13's layout came from release 1.1's netlist (9,484 um2). D1's placement filled 53.7%, and with the slice's growth of 5.5% from placement to the final database that projects to 55.3% after routing, under the floor of 55.5%, which flow/check_placed.tcl holds at the final stage.",
     'Serious',
     "The outline is derived from the derivative's own placement and the slice's growth after it: 226.800 x 189.000 um, core 222.480 x 183.600 um, 56.3% projected (Oeiras-XSF Specification, section 10.3).",
     'flow/check_placed.tcl with CHECK_STAGE=final on the final database, in make e3-signoff',
     'fixed in the outline: 56.2% after routing (D2, D3 and R17)'),
    ('T2',
     'The floorplan script reckons each M5 strap pair from the strap offset, while pdngen centres the first strap there, so every drawn clearance is up to 0.06 um less than the script computes: 0.846 um at K1 against the 0.9 um aimed. With the slice\'s 0.35 um as the aim, K1 would get 0.306 um.',
     'Minor',
     'The script keeps 0.9 um, so the drawn clearance stays above 0.84 um, and the comment and section 10.4 give the drawn figure.',
     'strap clearance of every pin edge measured on the floorplan database (run D1 record), detailed route without DRT-0255',
     'D1: 0.846 um at the least; no DRT-0255 in the base or ECO route of D3 or R17'),
    ('T3',
     'The script may move the egress macro inward, but flow/check_placed.tcl requires it flush with the east edge. At 39 of 91 die widths swept from 207.360 to 246.240 um the script moves it 0.16 to 2.11 um (0.378 um at 228.528 um), and the first try at 1.0 um clearance moved it 0.054 um and failed the check.',
     'Minor',
     'None for the chosen outline, where it stays flush. Any new outline is checked by the placed-design check.',
     'make e3-check-placed',
     'D1: fails at 1.0 um clearance, passes at 0.9 um'),
    ('T4',
     'The tap search caps the read-path lead at 140 ps at FF, but read hold is tightest at SS, where the typical-only SRAM access does not slow and the lead grows about 1.54 times (R13: 62.8 to 102.1 ps at FF, 94.2 to 156.9 ps at SS). A read lead over about 125 ps at FF then needs hold buffers at SS. The slice has the same rule.',
     'Minor',
     'None in the tap search. Hold at SS is repaired by the flow and the ECO and checked by sign-off at both corners; buffers on read paths fall in the elsewhere class of the hold-buffer shares.',
     'sign-off hold at SS, flow/hold_classes.tcl',
     'D1 tree step: read leads 71.9 to 116.5 ps at FF; R17: sign-off hold passes at SS, TT and FF, hold classes pass'),
    ('T5',
     'The derivative reads the same IDCODE (32\'h1005_F001) as the two-engine slice, while its chains hold 507 and 508 flops against 469 and 470, so neither a tester nor software can tell the two apart by the TAP.',
     'Minor',
     'None: the derivative keeps revision 1\'s TAP map by its definition. The Oeiras-XSF Integration Notes tell the top that the IDCODE does not tell the counts apart and that each count has its own chain definition.',
     'doc/integration.rst, hand-off chain definition of each count',
     'stated in the documents'),
    ('T6',
     'With one half of a bank pair missing, the floorplan script passed its count of banks and stopped with a Tcl error (key "hi" not known in dictionary) instead of its own message.',
     'Minor',
     'The check counts the six bank halves.',
     'replay of the lookup without u_bank1_hi',
     'fixed in flow/e3/floorplan.tcl'),
    ('T7',
     'Section 10 said the scan strips were 9.3 um wider (they are 9.3 um wide on average), gave the north channels as 33.4 um, and 1,191 ns for 1,264 cycles where section 2.1 gives 1,192 ns. The comment of the locked limits file still quotes the area estimate made before the first synthesis.',
     'Minor',
     'The text is corrected. The limits file is locked, and its comment stays as it is.',
     'review of section 10',
     'fixed in the text'),
]


AREA_ROWS = [
    ('C1',
     'Section 11 said the pins would land at the slice\'s positions because the ports are the same. The slice\'s pin step only gives each interface a span of its edge, the IO placer then places from the netlist, and the scan stitch moves every scan port under its chain\'s ends. On A2\'s placement 637 of 650 signal pins were off release 1.2\'s positions, by up to 34.8 um, and the order differed at 289 of 299 west positions.',
     'Serious',
     'The pin step places every signal pin on release 1.2\'s layer and rectangle from flow/slice_pins.txt (written by scripts/lef_pins.py from that release\'s LEF), and the scan stitch no longer moves the scan ports. flow/check_placed.tcl holds every port to the table, and make pin-check holds the hand-off LEF to release 1.2\'s LEF.',
     'check_placed in CI and at the final stage, make pin-check',
     'A3: 0 of 650 ports off (A2: 637 off, release 1.2\'s database: 0 off); A4 and R18 at the final stage: 0 off, make pin-check passes'),
    ('C2',
     'design.json names the patched bench copies under build/bench_src, but make signoff did not build them, so from a clean checkout the sign-off command would have found no bench files and failed bench, gatesim, coverage and mutants.',
     'Serious',
     'make signoff depends on the patched copy.',
     'make signoff from a fresh clone',
     'fixed in the Makefile'),
    ('C3',
     'The cell-area goal was 10,532 to 11,102 um2, from the rounded 10,670 and 11,240 less 138 um2 of taps. A cell area of 11,100.5 um2 passed it at 57.003% routed utilization, outside the window, and 10,530 um2 failed it at 55.504%, inside.',
     'Minor',
     'The goal is 10,530 to 11,099 um2, from the window of 10,668 to 11,238 um2 less 138.8 um2 of taps.',
     'sign-off goals beside flow/check_placed.tcl at the final stage',
     'fixed in the configuration'),
    ('C4',
     'The cells column of table 11.1 summed to 94,240, where its rows give 94,920 (R17\'s 89,834 placed cells and 5,086 taps).',
     'Minor',
     'The total is corrected.',
     'scripts/area_classes.tcl on R17\'s final database',
     'fixed in the text'),
    ('C5',
     'The specification still said that this build has E = 2, and section 10 named make targets and scripts that the single-design head no longer has.',
     'Minor',
     'The introduction and section 2.1 give E = 2 for the slice and E = 3 for the derivative that rtl/ holds, and section 10 names release 1.3\'s scripts as such.',
     'review of the specification',
     'fixed in the text'),
]

FIX_ROWS = [
    ('G1',
     'After a completed run, run is written again while sectors wait at the outputs or a separated packet waits for its metadata. MBIST_STATUS reads done = 1 with the earlier run\'s pass bits until the drain ends, for as long as the sink holds it, so a host that misses the short window of done = 0 takes the old pass bits.',
     'Serious',
     'The core clears done and the pass bits when it takes the request, in its idle state, rather than at the start of March C-. A cancel leaves both 0.',
     'mbist (status read right after run is written again while a separated packet waits for its metadata)',
     'pass on the RTL and in R19\'s gatesim; fails on release 1.4\'s RTL ("done of the earlier run")'),
    ('G2',
     'With scan_mode = 1, rst_n reaches the synchronous reset of every control register through one mux, the synchronizer\'s first flop and the handshake masks, but the constraints of every mode set a hold false path on it, so its hold was never checked or repaired in shift and capture.',
     'Serious',
     'Shift and capture time rst_n as a clk input with the scan ports\' budget and a minimum of 0 (reset_scan.sdc), and the implementation constraints take it like scan_en, so the flow repairs its hold. func, bist and jtag keep the bound and the hold false path (reset_async.sdc).',
     'sign-off slack at SS, TT and FF; flow/report_port_hold.tcl in capture at FF',
     'R19: worst +18.3 ps on rst_n\'s paths in capture at FF (release 1.4\'s route: -16.5 ps); hold met in every mode and corner'),
]


RUNS = [
    ("S1", "signoff run --only lock,design,bench: the twelve bench runs on the RTL"),
    ("F1", "make fourstate: Icarus, trst_n pulsed with tck held at 0"),
    ("P2", "Flow to global placement at E = 2 on the first outline"),
    ("P3", "Flow to global placement at E = 2 on the present outline"),
    ("P5", "Flow to global placement with the scan chains stitched"),
    ("R1", "Clock tree and global route of P5"),
    ("R2", "First full pass to GDS, on the first outline"),
    ("R4", "Sign-off function, logic, power and deck groups on the routed database R2"),
    ("R6", "Second full pass to GDS, every sign-off group and the own scripts on its routed database"),
    ("R7", "First tries of the ECO stage on the routed database of R6"),
    ("M4", "signoff run --only lock,design,bench,coverage,mutants after the scan-mode RTL change"),
    ("R9", "Third full pass on the locked outline, with the tree, chain and lockup changes"),
    ("R10", "ECO stage on the routed database of R9"),
    ("R11f", "Flat timing of R11's final netlist in a one-instance top"),
    ("R12a", "Access points of the ECO's stopping pin on R10's database, before and after legalization"),
    ("R12", "Fourth full pass with spare cells, and the ECO variant's make signoff"),
    ("R13a", "Tree step of the flow on R12's placement with the split of heavy tree nets"),
    ("R13", "Release 1.1: make signoff from a fresh clone at 2c05562, and signoff run --release"),
    ("D1", "Derivative's bench, first synthesis, outline, floorplan and placement"),
    ("D2", "Derivative's first full run on the outline of section 10.3"),
    ("A2", "Area trial: composite-field S-box and ABC area script, placed, tree and global route on the slice's outline"),
    ("A3", "Release 1.4's sources through global routing, pins at the slice's positions"),
    ("A4", "A3 continued through detailed routing, the hold ECO, sign-off and the own scripts"),
    ("R18", "Release 1.4: make e3-signoff from a fresh clone at 66ce246, and signoff run --release"),
    ("R19", "Release 1.5: flow from a fresh clone at 045dc9a, with its ECO and sign-off"),
    ("R19b", "ECO stage with the setup swap, hand-off and sign-off again on R19's route"),
]


def grid(rows):
    rule = "+" + "+".join("-" * (width + 2) for width in WIDTHS) + "+"
    lines = [rule]

    def emit(cells):
        wrapped = [textwrap.wrap(cell, width, break_on_hyphens=False) or [""] for cell, width in zip(cells, WIDTHS)]
        for index in range(max(len(column) for column in wrapped)):
            parts = []
            for column, width in zip(wrapped, WIDTHS):
                parts.append((column[index] if index < len(column) else "").ljust(width))
            lines.append("| " + " | ".join(parts) + " |")

    emit(HEAD)
    lines.append(rule.replace("-", "="))
    for row in rows:
        emit(row)
        lines.append(rule)
    return "\n".join(lines)


print(""".. ----------------------------------------------------------------------------
.. design_review.rst    Failing cases of the plan and their cover
.. ----------------------------------------------------------------------------
.. Written by doc/design_review.py; edit that file, not this one.

###########################
Oeiras-XSF Design Review
###########################

The plan of the slice was worked through concrete cases before design work,
and again after the changes that the first findings caused. Each row of the tables gives a case that breaks the
plan, its severity, the fix now in the design, the test or run that covers
it, and its result. Rows R1 to R12 are the findings on the first plan,
rows S1 to S6 those on the revised one, and rows D1 to D7 those of a
review of the revised floorplan, clock tree, test and budget sections.
Rows L1 to L7 (section 2) are the findings of the review of the routed
layout, and rows E1 to E11 (section 3) the items of release 1.1. Rows V1
to V4 (section 4) are the findings of the review of revision 1, and rows
T1 to T7 (section 5) those of the review of the three-engine derivative.
Rows C1 to C5 (section 6) are the findings of the review of the area
recovery of release 1.4, and rows G1 and G2 (section 7) the two defects
that release 1.5 mends. The
current rules are those of the Oeiras-XSF Interface and the Oeiras-XSF
Specification.


=========================================
1  Findings
=========================================

The findings are given in the following table. Testbench runs are named by
their ``+test=NAME`` plusarg.
""")
print(grid(ROWS))
print("""
The following were checked and found sound: the cycles per sector (200, 200,
1,236 and 1,264 at E = 3, and 1,852 and 956 at E = 2 and 4), the hand-off of
the round key and T0 at batch edges, the staging sizes, the single-port
macro schedule, the registered tready of the skid buffers, the macro area of
10,438 um2, the pin counts of each edge, the IR limit of 2.4% at workload
power, and the lockup-latch and clock-gate cells.


=========================================
2  Routed layout
=========================================

The review of the routed layout of runs R6 to R9 raised the findings of the
following table.
""")
print(grid(LAYOUT_ROWS))
print("""

=========================================
3  Release 1.1
=========================================

The items raised for release 1.1, on hold margin, the ECO, spare cells and
the misses left in release 1.0, are given in the following table.
""")
print(grid(RELEASE_ROWS))
print("""

=========================================
4  Revision 1
=========================================

Revision 1 (release 1.2) flags encrypt metadata with 8-byte metadata and
reads version 1 in IDCODE. Its RTL patch and the interface sections were
worked through cases of configuration changes between a sector's start and
its last output beat, an unloaded slot and an undefined format with the
flag set, both layouts, every metadata size, interleaved and separated
input, multi-sector packets, combined error causes, resets and memory BIST.
No case broke the patch. A lockstep testbench of the review (not kept in
the repository) ran revisions 0 and 1 side by
side on 17 seeds (31,615 sectors, 7,180 of them with the flag set and
8-byte metadata) with equal outputs except the flag, and caught each of
four mutants of the patch. The findings on the specification are given in
the following table.
""")
print(grid(REVISION_ROWS))
print("""

=========================================
5  Three-engine derivative
=========================================

The derivative oeiras_xsf_e3 (Oeiras-XSF Specification, section 10) was
reviewed before its first full run, from section 10, its floorplan script
and its first placement. The cases worked through were the round-key
broadcast to the farthest engine at SS, the load and unload paths between
the ingress, the engines' buffer slots and the egress, hold at the macro
taps at FF, scan chains crossing between the engines' branches, static IR
at the hottest engine, and the outline arithmetic. The findings are given
in the following table.
""")
print(grid(DERIVATIVE_ROWS))
print("""
The following were checked and found sound on D1's placement at SS with
ideal clocks: the round-key broadcast (at most 72 um from the expander,
+684 ps, 0.9% of the tracks over the corridor), the load and unload paths
(+136 to +592 ps, the tightest from the cipher's block counter to a bank
input register), 24 chains of 507 and 508 flops with their ends at most
92 um from their pins, static IR at an estimated 106 to 127 mW (1.2% to
1.6% against 2.4%, by scaling, not by analysis), the macro positions and
pin edges, and the spare reach (15.1 um at the most).


=========================================
6  Area recovery
=========================================

Release 1.4 moves the derivative into the slice's outline and pins
(Oeiras-XSF Specification, section 11). The plan, the RTL change of the
S-box, the flow changes and the trial runs A1 and A2 were reviewed before
the first full run, for registers that a reset, handshake, scan or BIST
path needs, new timing exceptions, latency at the ports, stage-A timing at
SS, hold and congestion in the denser core, IR on the slice's bump grid,
the area arithmetic and the pin positions. The findings are given in the
following table.
""")
print(grid(AREA_ROWS))
print("""
The following were checked and found sound: rtl/ equals release 1.1's RTL
with both patches of release 1.3 applied, apart from the S-box; the S-box
change is combinational and touches no register, reset, scan, BIST or
handshake path and no constraint; the S-box equals the table for all 256
inputs (by simulation and by the SBY proof); stage A at SS after the tree
step of A2 (+79.3 ps over 384 endpoints, the expander's S-box path +113.8
ps); SLVT at 9.8% of cells; global routing of A2 with no overflow and its
repair to +1.14 ps; hold buffers of A2 after the tree step at 0.84% of cell
area; the area table of section 11.2; the die area of 39,976.3 um2; and
macro positions equal to release 1.2's. Static IR was estimated by
scaling, not analysed: the slice read 1.13% at 99 mW on the same bump
grid, which gives about 1.23% at 108 mW against 2.4%. The sign-off's
static analysis of run A4 then read 1.13% on VDD and 1.09% on VSS at 99.6
mW, with the worst drop at the south row's SRAMs, not at the engines.


=========================================
7  Release 1.5
=========================================

Release 1.5 mends two defects of release 1.4, one in the MBIST status and
one in the constraints of the scan modes. They are given in the following
table.
""")
print(grid(FIX_ROWS))
print("""

=========================================
8  Runs
=========================================

The runs that give the results are listed in the following table. Each is
listed with its commit in the table of the Oeiras-XSF Runs.
""")
print("=====  " + "=" * 70)
print("Run    Content")
print("=====  " + "=" * 70)
for name, content in RUNS:
    print(name.ljust(5) + "  " + content)
print("=====  " + "=" * 70)
