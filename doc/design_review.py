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
    ('C1',
     'The routed utilization of R6 is 54.1%, under the specification\'s 56%, while the outline was called met and the placement check accepted 50% to 56% after routing.',
     'Serious',
     'The die is 219.024 x 182.520 um (39,976 um2, aspect 1.200), inside the locked goals. Pins, grid, M9 bump buses and sign-off feed points follow it by query or from one bump file. The final window of check_placed is 55.5% to 57%.',
     'check_placed (final stage), signoff goals',
     'R9: the narrowed window fails on R2\'s routed database (54.3%) and passes on R9 (54.3%) and passes on R9 (55.8%)'),
    ('C2',
     'Chains cut in horizontal bands put the northern chains\' heads and tails up to the core height from their south-edge pins, and the scan_in wires cross the data corridor (R6: worst hold from scan_in[3] to a head in the north-west corner).',
     'Serious',
     'Each chain is a vertical strip, up its western half and down its eastern half, with its scan pins moved under its ends.',
     'check_placed (distance of every chain end from its pin, at most 60% of the core height), scan shift simulation',
     'R9: ends 8.5 to 99.8 um from their pins at placement, R9: chain ends at most 75.3 um from their pins on the final database'),
    ('C3',
     'Lockups sat at the quadrant borders of a planned trunk that was never built, so the top-level branches of the built tree were not the ones the chains were latched against.',
     'Serious',
     'The clock-tree step reads the top-level branches from the built tree and adds a lockup at every link between flops of one clock and edge on different branches. The plan\'s own trunk is not built.',
     'check_placed (each chain followed through the netlist; a crossing without a lockup fails)',
     'R9: 78 crossings, none without a lockup; the check fails with one lockup removed'),
    ('C4',
     'R6\'s clk skew was 124 ps at SS (13% of the period) with setup met by 13.9 ps, and port hold counts from the mean arrival of the port registers.',
     'Serious',
     'Skew budget in the specification: spread 5% of the period, launch after capture 30 ps on the worst setup paths. The clock-tree hook no longer puts repeaters into the builder\'s nets.',
     'clock report at SS (fails over budget)',
     'R9: 34.5 ps spread and 10.0 ps launch after capture at SS, extracted (R6: 124 ps)'),
    ('C5',
     'The ECO stage did not route (R7): a crash on a port net, then a million violations in the first iteration.',
     'Serious',
     'The cause of both tries was found: extraction in the routing session rewrites the routed wires. The ECO reads a SPEF from a session of its own, locks unchanged cells and reroutes only changed nets and their neighbours.',
     'make eco on the routed database',
     'open: on R9 the router stops on a pin without access point (DRT-1231) in its third iteration; sign-off takes the base variant'),
    ('C6',
     'The layout picture shows the signal wires over everything, so the floorplan cannot be read.',
     'Minor',
     'The picture is drawn from the database: die, core, rows, cells, macros with their names and the M8 and M9 mesh, without signal wires.',
     'make layout-png',
     'R9: runs/routed.png'),
    ('C7',
     'The bench does not show that scan_mode holds the TAP reset inactive, and the ports in scan mode were specified only by the reset bypass.',
     'Serious',
     'Scan mode is specified port by port (Interface, section 10) and tested in the resets and tap runs. The test found that the handshake mask followed the synchronized reset in scan mode, and the RTL was changed.',
     'resets and tap runs',
     'M4: pass after the RTL change, 26 of 30 mutants'),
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
     'Sign-off adds 2.5 mW to each macro on top of its Liberty power, so the macros count 79.8 mW, not the 54.8 mW of the budget.',
     'Minor',
     'Section 9.4 counts 79.8 mW.',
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

HEAD   = ("ID", "Failing case", "Severity", "Fix", "Covered by", "Result")
WIDTHS = [4, 40, 8, 36, 30, 22]

RUNS = [
    ("S1", "signoff run --only lock,design,bench: the twelve bench runs on the RTL"),
    ("F1", "make fourstate: Icarus, trst_n pulsed with tck held at 0"),
    ("P2", "Flow to global placement at E = 2 on the first outline (runs/README.rst)"),
    ("P3", "Flow to global placement at E = 2 on the present outline (runs/README.rst)"),
    ("P5", "Flow to global placement with the scan chains stitched (runs/README.rst)"),
    ("R1", "Clock tree and global route of P5 (runs/README.rst)"),
    ("R4", "Sign-off function, logic, power and deck groups on the routed database R2"),
    ("R6", "Second full pass to GDS, every sign-off group and the own scripts on its routed database"),
    ("M4", "signoff run --only lock,design,bench,coverage,mutants after the scan-mode RTL change"),
    ("R9", "Third full pass on the locked outline, with the tree, chain and lockup changes (runs/r9_outline.rst)"),
]


def grid(rows):
    rule = "+" + "+".join("-" * (width + 2) for width in WIDTHS) + "+"
    lines = [rule]

    def emit(cells):
        wrapped = [textwrap.wrap(cell, width) or [""] for cell, width in zip(cells, WIDTHS)]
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
and again after the changes that the first findings caused. Each row of the table gives a case that breaks the
plan, its severity, the fix now in the design, the test or run that covers
it, and its result. Rows R1 to R12 are the findings on the first plan,
rows S1 to S6 those on the revised one, rows C1 to C7 those on the
first full pass, and rows D1 to D7 those of a review of the revised
floorplan, clock tree, test and budget sections. The current rules are those of the
Oeiras-XSF Interface and the Oeiras-XSF Specification.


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
2  Runs
=========================================

The runs that give the results are listed in the following table. Each is
recorded in runs/README.rst with its commit.
""")
print("=====  " + "=" * 70)
print("Run    Content")
print("=====  " + "=" * 70)
for name, content in RUNS:
    print(name.ljust(5) + "  " + content)
print("=====  " + "=" * 70)
