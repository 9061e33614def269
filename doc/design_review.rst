.. ----------------------------------------------------------------------------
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

+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix                                  | Covered by                     | Result                 |
+======+==========================================+==========+======================================+================================+========================+
| R1   | Setting run during traffic switches      | Serious  | A run request closes the inputs at a | mbist (run set mid-packet with | pass, S1               |
|      | every wrapper to the BIST port while     |          | packet boundary and starts March C-  | m_data stalled, later sector   |                        |
|      | both inputs still take beats. Beats are  |          | only after the slice has drained.    | on a formerly loaded slot),    |                        |
|      | lost, and later sectors leave under an   |          | tready stays 0 until run is cleared. | resets (rst_n with run held)   |                        |
|      | all-zero key with their slots still      |          | The start clears slot flags, format  |                                |                        |
|      | valid. An rst_n pulse with run held      |          | table and staging pointers.          |                                |                        |
|      | restarts March C- with the inputs open.  |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| R2   | A trst_n sampled at tck does nothing     | Serious  | trst_n clears the TAP controller, IR | fourstate (trst_n with tck at  | pass, F1 and R4 (tap   |
|      | while tck is stopped, so the run bit     |          | and run bit asynchronously on        | 0), tap on the final netlist   | and mbist runs on the  |
|      | keeps its power-up value and March C-    |          | DFFASRHQNx1 flops, with release      |                                | final netlist of R2)   |
|      | can start by itself after rst_n.         |          | synchronized to tck and tms held at  |                                |                        |
|      |                                          |          | 1 for two tck edges.                 |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| R3   | With m_meta stalled and 32 sectors of    | Serious  | The format is decoded once, and the  | stalls (m_meta held for 32     | pass, S1               |
|      | one format in the egress, a rewrite of   |          | descriptor carries sector size,      | sectors while their format is  |                        |
|      | that format makes the egress frame them  |          | metadata size, output layout and     | rewritten)                     |                        |
|      | anew, and m_meta falls out of step with  |          | encrypt flag to the egress.          |                                |                        |
|      | m_data.                                  |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| R4   | A packet that ends early leaves an       | Serious  | Every byte not received, partial     | errors (tlast at beats 0, 1    | pass, S1               |
|      | earlier sector's plaintext in its bank,  |          | sector or hole, is written as zero   | and 255, a 257-beat sector,    |                        |
|      | and the loader encrypts it under the new |          | and flags its sector, and the cipher | holes, after full sectors in   |                        |
|      | sector's key. A tkeep hole needs two     |          | feeds zero past the received bytes   | every bank)                    |                        |
|      | shift amounts in one beat.               |          | (S5).                                |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| R5   | The fail flags cross to tck with nothing | Minor    | A tck holding register loads the     | mbist (status poll during the  | pass, S1 and R4        |
|      | to qualify the capture, so a poll during |          | results when the synchronized done   | run), sign-off crossings       | (crossings, qualified  |
|      | a run samples changing bits and the      |          | rises (pass bits, S6).               |                                | by the synchronized    |
|      | crossing check finds no qualifier.       |          |                                      |                                | done)                  |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| R6   | With 8-byte protection information and   | Serious  | Clear metadata is parked in a        | formats (every clear-metadata  | pass, S1               |
|      | interleaved output, clear metadata       |          | 64-byte register at the output       | format, both sizes, both       |                        |
|      | reaches the output buffer about 28       |          | buffer and released after the        | output layouts, back to back)  |                        |
|      | cycles before the sector's last          |          | sector's last ciphertext block.      |                                |                        |
|      | ciphertext blocks and leaves inside the  |          |                                      |                                |                        |
|      | data.                                    |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| R7   | With the input layout taken from the     | Serious  | The metadata ring has one writer at  | review (input layout changed   | pass, S1               |
|      | format, metadata leading on s_meta and   |          | a time and one entry a sector, in    | packet by packet with s_meta   |                        |
|      | metadata split from an interleaved       |          | sector order, under the admission    | early and late), stalls        |                        |
|      | packet share one macro in arrival order  |          | rules of S1.                         | (s_meta 32 sectors ahead)      |                        |
|      | and are paired with the wrong sectors.   |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| R8   | The engines write 2E results 28 cycles   | Serious  | The cipher stalls as one through its | workload (FIGURE               | pass, S1: 1,850 cycles |
|      | after loading whatever m_data_tready     |          | clock gates when the output buffer   | sector_cycles), stalls (random | at E = 2, limit 2,010  |
|      | does. Without a rule a stall loses a     |          | cannot take an unloading batch. The  | tready on both outputs)        |                        |
|      | batch, and an admission check at load    |          | buffer holds 2E blocks and one       |                                |                        |
|      | time stretches a batch to about 34       |          | sector of clear metadata.            |                                |                        |
|      | cycles (about 1,528 cycles a 4,096 + 64  |          |                                      |                                |                        |
|      | sector).                                 |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| R9   | scan_en held constant in all five modes  | Serious  | scan_en is free and timed in         | report_checks from scan_en in  | pass, R1: +4.93 ns     |
|      | leaves its net to every SE pin untimed,  |          | capture.                             | capture at SS and FF           | setup at SS, +61 ps    |
|      | and sign-off rejects an inserted enable  |          |                                      |                                | hold at FF; R6:        |
|      | that keeps one value in every mode.      |          |                                      |                                | constrained and setup  |
|      |                                          |          |                                      |                                | pass in capture at     |
|      |                                          |          |                                      |                                | every corner           |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| R10  | Each of the 1,500 macro input pins needs | Serious  | Macro clocks lead their wrapper      | hold-buffer area by class and  | pass, R6: leads 70.8   |
|      | about 55 ps of hold at FF, about five    |          | registers by at least 55 ps at FF,   | macro-pin hold at FF after the | to 142.8 ps at FF, no  |
|      | buffers a pin. That is 4 to 7% of the    |          | and the 8% is shared out by path     | clock tree                     | macro hold buffer,     |
|      | cell area, and with port and shift       |          | class.                               |                                | 3.05% in all with      |
|      | repair it breaks the 8% limit.           |          |                                      |                                | every class within its |
|      |                                          |          |                                      |                                | share                  |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| R11  | The stage-A budget of about 780 ps       | Serious  | Stage A is restated as about 730 ps  | stage-A endpoints at SS after  | pass, P5: +38.9 ps on  |
|      | leaves out clock-to-QN of 77 to 94 ps at |          | for the S-box and its wires, and     | placement, with the SLVT share | 256 endpoints, SLVT    |
|      | SS under the 5% derate. An S-box sized   |          | whitening stays in stage B.          |                                | 4.6%                   |
|      | to it misses by about 50 ps on every     |          |                                      |                                |                        |
|      | engine, and repair pushes S-boxes to     |          |                                      |                                |                        |
|      | SLVT past the 25% cap.                   |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| R12  | With clk and tck asynchronous in every   | Minor    | In shift and capture both clocks     | shift-mode timing through      | R6: shift simulation   |
|      | mode, the lockup-latch links where a     |          | come from one tester edge and are    | DLLx1 at SS and FF, scan shift | of the final netlist   |
|      | chain changes clock are never timed or   |          | timed together.                      | simulation                     | passes, shift-mode     |
|      | repaired for hold.                       |          |                                      |                                | setup met; hold open   |
|      |                                          |          |                                      |                                | on one scan_in path    |
|      |                                          |          |                                      |                                | (-11.6 ps at SS), no   |
|      |                                          |          |                                      |                                | lockup-latch miss      |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| S1   | A change of input layout on an empty     | Serious  | s_meta is taken only while a started | review (layout change with     | pass, S1               |
|      | ring (separated A with late s_meta,      |          | separated packet awaits its s_meta   | s_meta early and late), stalls |                        |
|      | interleaved B, separated C, or s_meta    |          | tlast, and an interleaved packet is  |                                |                        |
|      | running ahead) pairs metadata with the   |          | started only when none is            |                                |                        |
|      | wrong sector or hangs.                   |          | outstanding.                         |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| S2   | A BIST request closes s_meta while a     | Serious  | s_data closes at its packet          | mbist (separated packet        | pass, S1               |
|      | started separated sector still needs its |          | boundary, and s_meta stays open      | awaiting late metadata when    |                        |
|      | metadata, so the slice never drains.     |          | until every outstanding s_meta tlast | run is set)                    |                        |
|      |                                          |          | has arrived. Then the slice drains   |                                |                        |
|      |                                          |          | and March C- starts.                 |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| S3   | After BIST has cleared the format table, | Serious  | The input layout is                  | errors (undefined format with  | pass, S1               |
|      | a separated packet with an undefined     |          | s_data_tuser[73]. An undefined       | its s_meta packet), mbist      |                        |
|      | format cannot be paired with its s_meta  |          | format discards the data packet and, | (traffic after the table is    |                        |
|      | packet, so later sectors carry the       |          | if separated, its s_meta packet, and | cleared)                       |                        |
|      | metadata of their predecessors.          |          | returns one zero beat with the error |                                |                        |
|      |                                          |          | flag.                                |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| S4   | When two sectors share a beat, the       | Serious  | m_data_tuser describes the sector    | errors, formats (tuser checked | pass, S1               |
|      | output error flag has no defined sector. |          | whose first byte is in the beat, and | on every beat)                 |                        |
|      |                                          |          | a sector starts only after its data  |                                |                        |
|      |                                          |          | and metadata have fully arrived.     |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| S5   | A 620-byte interleaved packet in a 512 + | Minor    | Every partial last sector is         | errors (620-byte interleaved   | pass, S1               |
|      | 8 format ends inside its second sector,  |          | zero-filled and flagged. Only        | 512 + 8 packet)                |                        |
|      | and one rule completes it with zeros     |          | surplus s_meta bytes are dropped.    |                                |                        |
|      | while another drops the bytes after the  |          |                                      |                                |                        |
|      | last whole sector.                       |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| S6   | A core reset during the transfer of the  | Serious  | Pass bits cross instead of fail      | reset_cdc (resets across the   | pass, S1               |
|      | BIST results to tck can make a failing   |          | flags. They reset to 0, are cleared  | done and pass transfer with a  |                        |
|      | macro read as passed.                    |          | at the start of a run and are set    | stuck macro), mbist with a     |                        |
|      |                                          |          | only on a clean completion.          | stuck macro                    |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| D1   | The macro clock lead is bounded at FF    | Serious  | The leads are reported at SS as well | clock report at SS, sign-off   | R9: hold met at SS in  |
|      | only. The access time is typical-only    |          | (R9 tree step: 91 to 147 ps), and    | hold at SS                     | every mode (worst      |
|      | while the tree slows at SS, so a 140 ps  |          | the read paths' hold at SS is        |                                | +20.2 ps), leads 87.6  |
|      | lead at FF is about 235 ps at SS and     |          | repaired by the flow at both corners |                                | to 146.8 ps at SS      |
|      | read-data capture misses hold there by   |          | and checked by sign-off, not taken   |                                |                        |
|      | about 60 ps.                             |          | from the lead.                       |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| D2   | The stage-A table leaves 723 ps, not     | Serious  | The table takes clock to QN at 40 to | sign-off setup at SS in every  | R9: setup met, worst   |
|      | about 730, and with the clock slew of    |          | 80 ps of clock slew and gives the    | mode                           | +21.3 ps at SS         |
|      | the engine leaves at SS (about 60 to 85  |          | S-box 717 to 740 ps. Setup is judged |                                |                        |
|      | ps) clock to QN is 100 ps, which leaves  |          | by the flow and sign-off at SS.      |                                |                        |
|      | about 717 ps.                            |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| D3   | A lockup between a falling-edge and a    | Serious  | No lockup goes on a link between     | scan shift simulation of the   | R9: shift simulation   |
|      | rising-edge flop on different tck        |          | opposite edges, which is half a      | final netlist                  | of the final netlist   |
|      | branches adds a shift stage that the     |          | period already. The scan shift       |                                | passes, 24 chains,     |
|      | chain definition does not show.          |          | simulation checks every chain's      |                                | 1,004 cycles           |
|      |                                          |          | length against its definition.       |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| D4   | Sign-off adds the 2.5 mW of each macro   | Minor    | Kept, because it errs on the safe    | sign-off ir                    | R9: 1.13% (7.9 mV) at  |
|      | to the power of its Liberty view, so the |          | side. Section 9.4 counts 54.8 mW for |                                | 98.9 mW                |
|      | macros count more than the 25 mW that    |          | the ten macros, 29.8 mW from their   |                                |                        |
|      | the specification asks for.              |          | Liberty views and 25 mW added.       |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| D5   | scan_mode rising while trst_n is low     | Minor    | scan_mode may rise only while trst_n | tap run (trst_n in scan mode)  | M4: pass               |
|      | releases the TAP reset, which the        |          | is high (Interface, section 10).     |                                |                        |
|      | scan-mode section leaves undefined.      |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| D6   | Section 6 describes the macro clock      | Minor    | Only the chain of repeaters is       | review of section 6            | fixed in the text      |
|      | branch both as one buffer halfway to the |          | described.                           |                                |                        |
|      | tap and as a chain of repeaters from the |          |                                      |                                |                        |
|      | tap.                                     |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| D7   | Section 5 quotes 1,850 cycles where      | Minor    | 1,850 is the bench figure and 1,852  | review of sections 5 and 9.5,  | R9: 0 router           |
|      | section 2.1 derives 1,852, the           |          | the bound. The core is 656 rows      | routing                        | violations after the   |
|      | falling-edge TAP chain head has 0.97 ns  |          | high, so its top (179.28 um) lies on |                                | change                 |
|      | inside, not 5.97, and the die width grid |          | the M4 grid, and the M5 straps keep  |                                |                        |
|      | is the M5 pitch, not M4, while the north |          | 0.35 um from every macro pin edge,   |                                |                        |
|      | macros' M4 pins sit half a pitch off the |          | after detailed routing found no path |                                |                        |
|      | M4 tracks.                               |          | to two north macros' pins.           |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+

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

+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix                                  | Covered by                     | Result                 |
+======+==========================================+==========+======================================+================================+========================+
| L1   | Run R6 routed at 54.1% utilization,      | Serious  | The outline is locked at a die of at | flow/check_placed.tcl at the   | R9: fails on R2's      |
|      | under the specification's 56%, and the   |          | most 40,000 um2 with an aspect of    | final stage, sign-off goals    | routed database, on    |
|      | placed-design check accepted 50% to 56%  |          | 1.19 to 1.21, and the die is now     |                                | the old die (54.3%),   |
|      | after routing.                           |          | 219.024 x 182.520 um (39,976 um2,    |                                | passes on R9 (55.8%),  |
|      |                                          |          | aspect 1.200). The final window of   |                                | goals pass             |
|      |                                          |          | flow/check_placed.tcl is 55.5% to    |                                |                        |
|      |                                          |          | 57%.                                 |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| L2   | Chains cut in south-to-north bands put   | Serious  | flow/scan_stitch.tcl gives each      | flow/check_placed.tcl (every   | R9: ends 8.5 to 99.8   |
|      | the heads and tails of the northern      |          | chain a vertical strip, north up its | chain end within 60% of the    | um from their pins at  |
|      | chains up to the core height from their  |          | western half and back south down its | core height of its pin),       | placement and at most  |
|      | scan pins on the south edge. The worst   |          | eastern half, and moves its scan_in  | sign-off hold, scan shift      | 75.3 um on the final   |
|      | hold path of R6 (-11.6 ps at SS) ran 180 |          | and scan_out pins to the south edge  | simulation                     | database, hold met     |
|      | um from scan_in[3] to a head in the      |          | below its first and last flop        |                                | (worst +0.3 ps at FF,  |
|      | north-west corner.                       |          | (Oeiras-XSF Integration Notes,       |                                | +20.2 ps at SS), shift |
|      |                                          |          | section 1.2).                        |                                | simulation passes      |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| L3   | Lockup latches were placed at the        | Serious  | The stitch places a lockup where a   | flow/check_placed.tcl, which   | R9: 78 crossings at    |
|      | quadrant borders of the plan's trunk,    |          | chain changes clock.                 | follows each chain through the | the tree step and 82   |
|      | which was never built, and not at the    |          | flow/scan_lockups.tcl, run by the    | netlist and fails on a link    | on the final database, |
|      | top-level branches of the built tree.    |          | clock-tree hook once the tree is     | across clocks or top-level     | none without a lockup. |
|      |                                          |          | final, reads the top-level branches  | branches without a lockup      | Fails on a copy with   |
|      |                                          |          | from the built tree, adds a lockup   |                                | scan_lockup_1 removed  |
|      |                                          |          | at every link between flops of one   |                                | (1 without).           |
|      |                                          |          | edge on different branches and       |                                |                        |
|      |                                          |          | writes the chain definition again.   |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| L4   | The clk register arrivals of R6 spread   | Serious  | The Oeiras-XSF Specification,        | flow/report_clocks.tcl on the  | R9: 34.5 ps spread and |
|      | over 124 ps at SS, 13% of the period,    |          | section 6, sets a skew budget: a     | final database at SS, TT and   | 10.0 ps launch after   |
|      | with setup met by 13.9 ps.               |          | spread of 5% of the period (47 ps),  | FF, which fails over any       | capture at SS,         |
|      |                                          |          | launch after capture of 30 ps on the | budget, and sign-off port skew | extracted (R6: 124     |
|      |                                          |          | worst setup paths, and port          |                                | ps), port registers    |
|      |                                          |          | registers within 47 ps of their      |                                | 15.2 ps, clock report  |
|      |                                          |          | mean. The tree hook leaves the       |                                | passes                 |
|      |                                          |          | builder's nets as built, and the     |                                |                        |
|      |                                          |          | trunk and macro branches have        |                                |                        |
|      |                                          |          | repeaters of their own.              |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| L5   | The ECO stage did not route (R7). Both   | Serious  | Extraction in the routing session    | make eco on the routed         | open: the repair adds  |
|      | tries on R6's database ended in a crash  |          | rewrote the routed wires, so         | database, runs R9 and R10      | 186 hold buffers at a  |
|      | or a million violations in the first     |          | flow/eco_extract.tcl extracts them   |                                | 5 ps margin, and every |
|      | iteration, and on R9's database the      |          | in a session of its own.             |                                | R10 try stops on       |
|      | router stopped on pins of untouched      |          | flow/eco.tcl reroutes the nets of    |                                | DRT-1231 at the same   |
|      | neighbours without access point          |          | every changed cell and of its        |                                | flop pin, and the      |
|      | (DRT-1231).                              |          | unchanged neighbours within two      |                                | whole-die route of the |
|      |                                          |          | sites in its own row and the rows    |                                | retry had not ended    |
|      |                                          |          | above and below, and where the       |                                | when the work stopped  |
|      |                                          |          | router still stops on DRT-1231 it    |                                | (2,773 violations in   |
|      |                                          |          | destroys the signal wires of that    |                                | its fourth iteration); |
|      |                                          |          | pin's cell and routes again.         |                                | make signoff signs off |
|      |                                          |          |                                      |                                | the base database,     |
|      |                                          |          |                                      |                                | which needs no ECO     |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| L6   | The layout picture showed the signal     | Minor    | make layout-png draws the die, the   | make layout-png on the final   | R9: the routed picture |
|      | wires over everything, so the floorplan  |          | macro outlines with their names, the | database                       | of the README          |
|      | could not be read.                       |          | standard-cell area and the M8 and M9 |                                |                        |
|      |                                          |          | mesh from the database, and leaves   |                                |                        |
|      |                                          |          | the signal wires out                 |                                |                        |
|      |                                          |          | (scripts/layout_shapes.py,           |                                |                        |
|      |                                          |          | scripts/layout_png.py).              |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| L7   | The testbench did not show that          | Serious  | Scan mode is specified port by port  | tap (trst_n with scan_mode 1   | M4: pass after the RTL |
|      | scan_mode holds the TAP reset inactive,  |          | in the Oeiras-XSF Interface, section | keeps the controller, IR, run  | change. R9: bench and  |
|      | and the ports in scan mode were          |          | 10. The new tests showed that the    | bit and holding register,      | gatesim pass (every    |
|      | specified only by the bypass of the      |          | stream handshakes followed the       | BYPASS with trst_n low),       | run on the RTL and     |
|      | rst_n synchronizer.                      |          | synchronized rst_n in scan mode, and | resets (traffic, key write and | both netlists).        |
|      |                                          |          | the handshake mask now also closes   | one-edge rst_n in scan mode,   |                        |
|      |                                          |          | with rst_n there.                    | access in the first cycle      |                        |
|      |                                          |          |                                      | after it)                      |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+


=========================================
3  Release 1.1
=========================================

The items raised for release 1.1, on hold margin, the ECO, spare cells and
the misses left in release 1.0, are given in the following table.

+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix                                  | Covered by                     | Result                 |
+======+==========================================+==========+======================================+================================+========================+
| E1   | Flat timing of the slice inside its top  | Serious  | The loss was measured in a           | make flat-top in make signoff, | R11f: flat hold -1.6   |
|      | reads hold worse than the slice alone,   |          | one-instance top (make flat-top):    | the goal hold_slack_ns of      | ps (func) and -0.7 ps  |
|      | so the top sees misses that the slice's  |          | -1.9 ps at the worst endpoint in     | signoff/oeiras_xsf_eco.toml    | (shift) at FF, SS      |
|      | sign-off does not. R11 left +0.3 ps at   |          | func at FF, up to 5.4 ps at a        |                                | unchanged. R12:        |
|      | FF, and its flat view reads -1.6 ps.     |          | port-fed endpoint near the limit,    |                                | sign-off hold +7.2 ps  |
|      |                                          |          | because the port nets lose their     |                                | at FF, +14.7 ps at TT, |
|      |                                          |          | parasitics when the SPEF is read     |                                | +21.9 ps at SS, goal   |
|      |                                          |          | under the instance path. The slice   |                                | met; flat +6.8 ps in   |
|      |                                          |          | keeps 6 ps of hold margin at every   |                                | func but -5.1 ps in    |
|      |                                          |          | corner and mode (Oeiras-XSF          |                                | shift at FF (u_mbist.u |
|      |                                          |          | Specification, section 9.6).         |                                | _run_sync.sample,      |
|      |                                          |          |                                      |                                | launched on tck, 14.6  |
|      |                                          |          |                                      |                                | ps lost). R13, with    |
|      |                                          |          |                                      |                                | hold from tck to clk   |
|      |                                          |          |                                      |                                | repaired with 15 ps    |
|      |                                          |          |                                      |                                | more (section 9.6):    |
|      |                                          |          |                                      |                                | sign-off hold +7.8 ps  |
|      |                                          |          |                                      |                                | at FF, +14.2 ps at TT, |
|      |                                          |          |                                      |                                | +17.0 ps at SS, goal   |
|      |                                          |          |                                      |                                | met; flat +5.4 ps in   |
|      |                                          |          |                                      |                                | func and +6.8 ps in    |
|      |                                          |          |                                      |                                | shift at FF, SS        |
|      |                                          |          |                                      |                                | unchanged, make        |
|      |                                          |          |                                      |                                | flat-top passes        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| E2   | The ECO stage never routed: every try on | Serious  | The access points were read before   | make eco in make signoff,      | R12: 275 hold buffers, |
|      | R10 stopped on DRT-1231 at               |          | and after legalization (R12a): no    | sign-off of the eco variant    | route 1 h 08 min at    |
|      | state_b[102]/SE.                         |          | cell takes the pin's access, but a   |                                | ten threads, 32.1 GB,  |
|      |                                          |          | kept wire ends on the pin at a       |                                | 0 violations, setup    |
|      |                                          |          | worker edge where the worker has no  |                                | +16.9 to +14.0 ps in   |
|      |                                          |          | access point to it. A rule routes    |                                | the ECO's timing,      |
|      |                                          |          | such nets again, and since the       |                                | three high-fanout nets |
|      |                                          |          | router then stopped on another kept  |                                | over the slew limit    |
|      |                                          |          | wire in its third iteration (R12e,   |                                | (row E11). R13: 270    |
|      |                                          |          | try 1), the ECO routes every signal  |                                | hold buffers and 7     |
|      |                                          |          | net anew on its guides and keeps the |                                | buffer copies, route 1 |
|      |                                          |          | clock wires.                         |                                | h 15 min at ten        |
|      |                                          |          |                                      |                                | threads, 32.3 GB, 0    |
|      |                                          |          |                                      |                                | violations, setup      |
|      |                                          |          |                                      |                                | +12.6 to +19.0 ps in   |
|      |                                          |          |                                      |                                | the ECO's timing       |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| E3   | Nothing held the ECO to its discipline,  | Serious  | signoff/oeiras_xsf_eco.toml has a    | sign-off frozen check of the   | R12: frozen passes     |
|      | so a repair could move cells, change     |          | [frozen] table that starts from the  | eco variant                    | placement, pins, pin   |
|      | logic or the tree unseen.                |          | base's routed database and keeps     |                                | order, outline, clock  |
|      |                                          |          | placement, pins, pin order, outline, |                                | tree and logic (275    |
|      |                                          |          | clock tree and logic. Fill cells,    |                                | cells added, 0 moved,  |
|      |                                          |          | which the ECO removes and places     |                                | removed or resized,    |
|      |                                          |          | again, are excepted.                 |                                | 54,606 nets rerouted). |
|      |                                          |          |                                      |                                | R13: passes, 277 cells |
|      |                                          |          |                                      |                                | added, 0 moved,        |
|      |                                          |          |                                      |                                | removed or resized,    |
|      |                                          |          |                                      |                                | 54,701 nets rerouted   |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| E4   | Hold repair to a margin could grow the   | Minor    | The ECO repairs to 8 ps and the      | flow/hold_classes.tcl in make  | R12: 1.26% of the cell |
|      | hold buffers past their share.           |          | hold-class script checks every class | signoff                        | area in all (port      |
|      |                                          |          | of the final database.               |                                | 0.46%, scan 0.39%,     |
|      |                                          |          |                                      |                                | other 0.40%, macro 0), |
|      |                                          |          |                                      |                                | every class within its |
|      |                                          |          |                                      |                                | share (R11: 0.98%).    |
|      |                                          |          |                                      |                                | R13 and R14: 1.24%     |
|      |                                          |          |                                      |                                | (port 0.47%, scan      |
|      |                                          |          |                                      |                                | 0.36%, other 0.41%,    |
|      |                                          |          |                                      |                                | macro 0)               |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| E5   | The slice had no spare cells, so any fix | Serious  | flow/spare_cells.tcl places 67       | flow/check_placed.tcl (groups  | R12: 67 groups, every  |
|      | after tape-out needed new base layers.   |          | groups of 14 cells (1% of the        | complete, inputs tied, outputs | flop within 15.3 um of |
|      |                                          |          | standard-cell area) after global     | open, every flop within 20 um  | one, 56.2% routed with |
|      |                                          |          | placement, at flops chosen in        | of a group, utilization with   | spares. R13 and R14:   |
|      |                                          |          | farthest-point order, inputs tied    | spares), every sign-off check  | the same, and every    |
|      |                                          |          | low, outputs open, dont_touch but    | of the eco variant             | sign-off check passes  |
|      |                                          |          | for the flop, off the chains, named  |                                | with them              |
|      |                                          |          | by group (Oeiras-XSF Specification,  |                                |                        |
|      |                                          |          | section 5).                          |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| E6   | Mutants 14, 18, 20 and 23 survived in    | Minor    | Each was shown to reach no port in   | make formal (tests/formal),    | Ten tasks, all as      |
|      | R11 and had no better test.              |          | any cycle, so no bench run can catch | run by make signoff            | expected (four mutants |
|      |                                          |          | it: an own SBY proof compares the    |                                | proved, six controls   |
|      |                                          |          | patched RTL with the RTL at the      |                                | failed), 22 min 42 s   |
|      |                                          |          | ports (18 on xsf_mbist from a free   |                                | at four cores; the     |
|      |                                          |          | start state, 24 on xsf_meta_stage    |                                | command reads 26 of 30 |
|      |                                          |          | under a proved ingress write rule,   |                                | and 20 of 20 as        |
|      |                                          |          | 20 on xsf_ingress and 14 on the      |                                | before. R13: the proof |
|      |                                          |          | whole slice; 18, 20 and 14 by        |                                | of 18 (abc pdr) did    |
|      |                                          |          | k-induction with lemmas), and fails  |                                | not converge in 19     |
|      |                                          |          | on a control mutant of the same      |                                | minutes on the same    |
|      |                                          |          | statement (of line 821 for 20) that  |                                | model and was stopped; |
|      |                                          |          | changes a port. The command's own    |                                | each proof now fails   |
|      |                                          |          | proofs of the four stopped at their  |                                | after 30 minutes. The  |
|      |                                          |          | frame limit, so they stay survivors  |                                | proof of 18 was        |
|      |                                          |          | in its report.                       |                                | rewritten for          |
|      |                                          |          |                                      |                                | k-induction with       |
|      |                                          |          |                                      |                                | lemmas on the settle   |
|      |                                          |          |                                      |                                | counter (51eaaa6).     |
|      |                                          |          |                                      |                                | R14: ten tasks as      |
|      |                                          |          |                                      |                                | expected, 18 proved in |
|      |                                          |          |                                      |                                | 7 s, the longest (14)  |
|      |                                          |          |                                      |                                | in 19 min 29 s         |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| E7   | The rtl row named only unmatched points, | Minor    | The pending row states what the      | signoff/pending, sign-off rtl  | R12: the points file   |
|      | while the check's points file also reads |          | points file says.                    | check                          | equals R11's line for  |
|      | one register that differs                |          |                                      |                                | line. R13, with 50     |
|      | (m_data_tkeep), one undecided            |          |                                      |                                | lockups in place of    |
|      | (u_ingress.bank_wr_req) and lockups only |          |                                      |                                | 82: rtl passes (7 of   |
|      | in the final netlist.                    |          |                                      |                                | 7) and the row is      |
|      |                                          |          |                                      |                                | removed                |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| E8   | The command's clock_skew figure (53.5    | Minor    | The command counts the lockup        | reproduction on R11 in OpenSTA | R11: both figures      |
|      | ps) and the clock report's 34.5 ps       |          | latches at their falling edge and    |                                | reproduced, 53.5 ps    |
|      | spread disagreed with no reason given.   |          | takes the midpoint of early and late |                                | from u_cipher.buffer_d |
|      |                                          |          | latency. Section 6 of the Oeiras-XSF |                                | ata[82] (rising, 309.6 |
|      |                                          |          | Specification gives the pins and the |                                | ps) to scan_lockup_69  |
|      |                                          |          | reason.                              |                                | (falling, 363.1 ps)    |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| E9   | flow/floorplan.tcl typed the SRAM widths | Minor    | The sizes are read from the masters. | floorplan stage                | R12: the ten SRAMs are |
|      | and heights.                             |          |                                      |                                | placed as in R11       |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| E10  | With the spare cells the placement       | Minor    | After CTS each tree net over 42 ps   | flow/report_clocks.tcl at SS,  | R13a: 14 nets split,   |
|      | moved, and leaf-buffer inputs on H-tree  |          | at SS with estimated wires gets a    | TT and FF in make signoff      | worst clk tree pin     |
|      | branches 54 um long reached 67.6 ps of   |          | copy of its driver on the same       |                                | 34.6 ps at TT          |
|      | clock slew at TT, over the 60 ps budget  |          | input, each copy driving the loads   |                                | (estimated). R13: see  |
|      | (R12, 11 pins).                          |          | on one side; the macro tap search    |                                | the clock report row   |
|      |                                          |          | takes the measured branch delay as   |                                | of                     |
|      |                                          |          | its allowance (Oeiras-XSF            |                                | runs/r13_release.rst   |
|      |                                          |          | Specification, section 6).           |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| E11  | The ECO routes every signal net anew,    | Serious  | Ahead of its repair the ECO gives    | sign-off electrical and frozen | R13: 7 nets split,     |
|      | and three high-fanout nets that the base |          | each net within 15% of the limit on  | checks of the eco variant      | worst slew 282.7 ps at |
|      | left near the limit rose to 337.5 ps of  |          | the base wires a copy of its driving |                                | SS and 284.0 ps at FF, |
|      | slew at SS (R12), over 320 ps.           |          | buffer for the farther half of its   |                                | electrical and frozen  |
|      |                                          |          | loads, which adds cells and resizes  |                                | pass                   |
|      |                                          |          | none (Oeiras-XSF Specification,      |                                |                        |
|      |                                          |          | section 9.7).                        |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+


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

+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix                                  | Covered by                     | Result                 |
+======+==========================================+==========+======================================+================================+========================+
| V1   | Revision 1, format 0 of 512 + 8 bytes    | Minor    | Interface section 5 now says that an | revision (unloaded slot with   | pass on the patched    |
|      | interleaved, slot 3 with valid 0 and     |          | unloaded slot or an undefined format | the flag set, an undefined     | RTL (make metal-bench) |
|      | encrypt 1, one 520-byte packet on slot   |          | gives its own row whatever the       | format and the reserved size   |                        |
|      | 3: the new row says ciphertext with the  |          | encrypt flag. The RTL already did so | code with the flag set)        |                        |
|      | protection information in clear, the     |          | (520 zero bytes, error 1, as in      |                                |                        |
|      | unloaded-slot row says S + M zero bytes, |          | revision 0).                         |                                |                        |
|      | and the table does not say which wins.   |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| V2   | Revision 0, the same misconfigured slot, | Minor    | The row now reads "no error from     | revision (partial last sector  | pass on the patched    |
|      | a 620-byte packet: sector 1 is partial   |          | this cause" for revision 0.          | with the flag set and clear)   | RTL (make metal-bench) |
|      | and flagged, which the row text "the     |          |                                      |                                |                        |
|      | same output with error 0" contradicts.   |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| V3   | The IDCODE field table gave the version  | Minor    | doc/tap_map.py gives the field as    | make ci (doc/tap_map.py        | pass                   |
|      | reset as 4'h1 only, and named releases   |          | 4'h1 in revision 1 and 4'h0 in       | --check) and make metal-src    |                        |
|      | where the rest of the document names     |          | revision 0, and section 5 maps       | (--rtl-revision 1 on the       |                        |
|      | revisions.                               |          | revisions to releases.               | patched copy)                  |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| V4   | A configuration packet that rewrites the | Minor    | None needed, since section 4.3       | revision (rewrites behind      | pass on the patched    |
|      | slot flags or the format while earlier   |          | allows it. The descriptor carries    | sectors held at m_data and at  | RTL (make metal-bench) |
|      | sectors wait in the egress: a sector     |          | the flag from the packet start in    | m_meta)                        |                        |
|      | leaves the cipher only once m_data has   |          | any case.                            |                                |                        |
|      | taken it, so its first m_data beat,      |          |                                      |                                |                        |
|      | which carries the flag, always leaves    |          |                                      |                                |                        |
|      | before the rewrite is applied. The case  |          |                                      |                                |                        |
|      | shows stream order only.                 |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+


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

+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix                                  | Covered by                     | Result                 |
+======+==========================================+==========+======================================+================================+========================+
| T1   | The first outline (228.096 x 190.080 um) | Serious  | The outline is derived from the      | flow/check_placed.tcl with     | fixed in the outline:  |
|      | scaled R13's routed cells by the         |          | derivative's own placement and the   | CHECK_STAGE=final on the final | 56.2% after routing    |
|      | synthesis at E = 3 against revision 1 at |          | slice's growth after it: 226.800 x   | database, in make e3-signoff   | (D2, D3 and R17)       |
|      | E = 2 (9,411 um2), but R13's layout came |          | 189.000 um, core 222.480 x 183.600   |                                |                        |
|      | from release 1.1's netlist (9,484 um2).  |          | um, 56.3% projected (Oeiras-XSF      |                                |                        |
|      | D1's placement filled 53.7%, and with    |          | Specification, section 10.3).        |                                |                        |
|      | the slice's growth of 5.5% from          |          |                                      |                                |                        |
|      | placement to the final database that     |          |                                      |                                |                        |
|      | projects to 55.3% after routing, under   |          |                                      |                                |                        |
|      | the floor of 55.5%, which                |          |                                      |                                |                        |
|      | flow/check_placed.tcl holds at the final |          |                                      |                                |                        |
|      | stage.                                   |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| T2   | The floorplan script reckons each M5     | Minor    | The script keeps 0.9 um, so the      | strap clearance of every pin   | D1: 0.846 um at the    |
|      | strap pair from the strap offset, while  |          | drawn clearance stays above 0.84 um, | edge measured on the floorplan | least; no DRT-0255 in  |
|      | pdngen centres the first strap there, so |          | and the comment and section 10.4     | database (run D1 record),      | the base or ECO route  |
|      | every drawn clearance is up to 0.06 um   |          | give the drawn figure.               | detailed route without         | of D3 or R17           |
|      | less than the script computes: 0.846 um  |          |                                      | DRT-0255                       |                        |
|      | at K1 against the 0.9 um aimed. With the |          |                                      |                                |                        |
|      | slice's 0.35 um as the aim, K1 would get |          |                                      |                                |                        |
|      | 0.306 um.                                |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| T3   | The script may move the egress macro     | Minor    | None for the chosen outline, where   | make e3-check-placed           | D1: fails at 1.0 um    |
|      | inward, but flow/check_placed.tcl        |          | it stays flush. Any new outline is   |                                | clearance, passes at   |
|      | requires it flush with the east edge. At |          | checked by the placed-design check.  |                                | 0.9 um                 |
|      | 39 of 91 die widths swept from 207.360   |          |                                      |                                |                        |
|      | to 246.240 um the script moves it 0.16   |          |                                      |                                |                        |
|      | to 2.11 um (0.378 um at 228.528 um), and |          |                                      |                                |                        |
|      | the first try at 1.0 um clearance moved  |          |                                      |                                |                        |
|      | it 0.054 um and failed the check.        |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| T4   | The tap search caps the read-path lead   | Minor    | None in the tap search. Hold at SS   | sign-off hold at SS,           | D1 tree step: read     |
|      | at 140 ps at FF, but read hold is        |          | is repaired by the flow and the ECO  | flow/hold_classes.tcl          | leads 71.9 to 116.5 ps |
|      | tightest at SS, where the typical-only   |          | and checked by sign-off at both      |                                | at FF; R17: sign-off   |
|      | SRAM access does not slow and the lead   |          | corners; buffers on read paths fall  |                                | hold passes at SS, TT  |
|      | grows about 1.54 times (R13: 62.8 to     |          | in the elsewhere class of the        |                                | and FF, hold classes   |
|      | 102.1 ps at FF, 94.2 to 156.9 ps at SS). |          | hold-buffer shares.                  |                                | pass                   |
|      | A read lead over about 125 ps at FF then |          |                                      |                                |                        |
|      | needs hold buffers at SS. The slice has  |          |                                      |                                |                        |
|      | the same rule.                           |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| T5   | The derivative reads the same IDCODE     | Minor    | None: the derivative keeps revision  | doc/integration.rst, hand-off  | stated in the          |
|      | (32'h1005_F001) as the two-engine slice, |          | 1's TAP map by its definition. The   | chain definition of each count | documents              |
|      | while its chains hold 507 and 508 flops  |          | Oeiras-XSF Integration Notes tell    |                                |                        |
|      | against 469 and 470, so neither a tester |          | the top that the IDCODE does not     |                                |                        |
|      | nor software can tell the two apart by   |          | tell the counts apart and that each  |                                |                        |
|      | the TAP.                                 |          | count has its own chain definition.  |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| T6   | With one half of a bank pair missing,    | Minor    | The check counts the six bank        | replay of the lookup without   | fixed in               |
|      | the floorplan script passed its count of |          | halves.                              | u_bank1_hi                     | flow/e3/floorplan.tcl  |
|      | banks and stopped with a Tcl error (key  |          |                                      |                                |                        |
|      | "hi" not known in dictionary) instead of |          |                                      |                                |                        |
|      | its own message.                         |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| T7   | Section 10 said the scan strips were 9.3 | Minor    | The text is corrected. The limits    | review of section 10           | fixed in the text      |
|      | um wider (they are 9.3 um wide on        |          | file is locked, and its comment      |                                |                        |
|      | average), gave the north channels as     |          | stays as it is.                      |                                |                        |
|      | 33.4 um, and 1,191 ns for 1,264 cycles   |          |                                      |                                |                        |
|      | where section 2.1 gives 1,192 ns. The    |          |                                      |                                |                        |
|      | comment of the locked limits file still  |          |                                      |                                |                        |
|      | quotes the area estimate made before the |          |                                      |                                |                        |
|      | first synthesis.                         |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+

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

+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix                                  | Covered by                     | Result                 |
+======+==========================================+==========+======================================+================================+========================+
| C1   | Section 11 said the pins would land at   | Serious  | The pin step places every signal pin | check_placed in CI and at the  | A3: 0 of 650 ports off |
|      | the slice's positions because the ports  |          | on release 1.2's layer and rectangle | final stage, make pin-check    | (A2: 637 off, release  |
|      | are the same. The slice's pin step only  |          | from flow/slice_pins.txt (written by |                                | 1.2's database: 0      |
|      | gives each interface a span of its edge, |          | scripts/lef_pins.py from that        |                                | off); A4 and R18 at    |
|      | the IO placer then places from the       |          | release's LEF), and the scan stitch  |                                | the final stage: 0     |
|      | netlist, and the scan stitch moves every |          | no longer moves the scan ports.      |                                | off, make pin-check    |
|      | scan port under its chain's ends. On     |          | flow/check_placed.tcl holds every    |                                | passes                 |
|      | A2's placement 637 of 650 signal pins    |          | port to the table, and make          |                                |                        |
|      | were off release 1.2's positions, by up  |          | pin-check holds the hand-off LEF to  |                                |                        |
|      | to 34.8 um, and the order differed at    |          | release 1.2's LEF.                   |                                |                        |
|      | 289 of 299 west positions.               |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| C2   | design.json names the patched bench      | Serious  | make signoff depends on the patched  | make signoff from a fresh      | fixed in the Makefile  |
|      | copies under build/bench_src, but make   |          | copy.                                | clone                          |                        |
|      | signoff did not build them, so from a    |          |                                      |                                |                        |
|      | clean checkout the sign-off command      |          |                                      |                                |                        |
|      | would have found no bench files and      |          |                                      |                                |                        |
|      | failed bench, gatesim, coverage and      |          |                                      |                                |                        |
|      | mutants.                                 |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| C3   | The cell-area goal was 10,532 to 11,102  | Minor    | The goal is 10,530 to 11,099 um2,    | sign-off goals beside          | fixed in the           |
|      | um2, from the rounded 10,670 and 11,240  |          | from the window of 10,668 to 11,238  | flow/check_placed.tcl at the   | configuration          |
|      | less 138 um2 of taps. A cell area of     |          | um2 less 138.8 um2 of taps.          | final stage                    |                        |
|      | 11,100.5 um2 passed it at 57.003% routed |          |                                      |                                |                        |
|      | utilization, outside the window, and     |          |                                      |                                |                        |
|      | 10,530 um2 failed it at 55.504%, inside. |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| C4   | The cells column of table 11.1 summed to | Minor    | The total is corrected.              | scripts/area_classes.tcl on    | fixed in the text      |
|      | 94,240, where its rows give 94,920       |          |                                      | R17's final database           |                        |
|      | (R17's 89,834 placed cells and 5,086     |          |                                      |                                |                        |
|      | taps).                                   |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| C5   | The specification still said that this   | Minor    | The introduction and section 2.1     | review of the specification    | fixed in the text      |
|      | build has E = 2, and section 10 named    |          | give E = 2 for the slice and E = 3   |                                |                        |
|      | make targets and scripts that the        |          | for the derivative that rtl/ holds,  |                                |                        |
|      | single-design head no longer has.        |          | and section 10 names release 1.3's   |                                |                        |
|      |                                          |          | scripts as such.                     |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+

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

+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| ID   | Failing case                             | Severity | Fix                                  | Covered by                     | Result                 |
+======+==========================================+==========+======================================+================================+========================+
| G1   | After a completed run, run is written    | Serious  | The core clears done and the pass    | mbist (status read right after | pass on the RTL and in |
|      | again while sectors wait at the outputs  |          | bits when it takes the request, in   | run is written again while a   | R20's gatesim; fails   |
|      | or a separated packet waits for its      |          | its idle state, rather than at the   | separated packet waits for its | on release 1.4's RTL   |
|      | metadata. MBIST_STATUS reads done = 1    |          | start of March C-. A cancel leaves   | metadata)                      | ("done of the earlier  |
|      | with the earlier run's pass bits until   |          | both 0.                              |                                | run")                  |
|      | the drain ends, for as long as the sink  |          |                                      |                                |                        |
|      | holds it, so a host that misses the      |          |                                      |                                |                        |
|      | short window of done = 0 takes the old   |          |                                      |                                |                        |
|      | pass bits.                               |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| G2   | With scan_mode = 1, rst_n reaches the    | Serious  | Shift and capture time rst_n as a    | sign-off slack at SS, TT and   | R20: worst +18.3 ps on |
|      | synchronous reset of every control       |          | clk input with the scan ports'       | FF; flow/report_port_hold.tcl  | rst_n's paths in       |
|      | register through one mux, the            |          | budget and a minimum of 0            | in capture at FF               | capture at FF (release |
|      | synchronizer's first flop and the        |          | (reset_scan.sdc), and the            |                                | 1.4's route: -16.5     |
|      | handshake masks, but the constraints of  |          | implementation constraints take it   |                                | ps); hold met in every |
|      | every mode set a hold false path on it,  |          | like scan_en, so the flow repairs    |                                | mode and corner        |
|      | so its hold was never checked or         |          | its hold. func, bist and jtag keep   |                                |                        |
|      | repaired in shift and capture.           |          | the bound and the hold false path    |                                |                        |
|      |                                          |          | (reset_async.sdc).                   |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+


=========================================
8  Runs
=========================================

The runs that give the results are listed in the following table. Each is
listed with its commit in the table of the Oeiras-XSF Runs.

=====  ======================================================================
Run    Content
=====  ======================================================================
S1     signoff run --only lock,design,bench: the twelve bench runs on the RTL
F1     make fourstate: Icarus, trst_n pulsed with tck held at 0
P2     Flow to global placement at E = 2 on the first outline
P3     Flow to global placement at E = 2 on the present outline
P5     Flow to global placement with the scan chains stitched
R1     Clock tree and global route of P5
R2     First full pass to GDS, on the first outline
R4     Sign-off function, logic, power and deck groups on the routed database R2
R6     Second full pass to GDS, every sign-off group and the own scripts on its routed database
R7     First tries of the ECO stage on the routed database of R6
M4     signoff run --only lock,design,bench,coverage,mutants after the scan-mode RTL change
R9     Third full pass on the locked outline, with the tree, chain and lockup changes
R10    ECO stage on the routed database of R9
R11f   Flat timing of R11's final netlist in a one-instance top
R12a   Access points of the ECO's stopping pin on R10's database, before and after legalization
R12    Fourth full pass with spare cells, and the ECO variant's make signoff
R13a   Tree step of the flow on R12's placement with the split of heavy tree nets
R13    Release 1.1: make signoff from a fresh clone at 2c05562, and signoff run --release
D1     Derivative's bench, first synthesis, outline, floorplan and placement
D2     Derivative's first full run on the outline of section 10.3
A2     Area trial: composite-field S-box and ABC area script, placed, tree and global route on the slice's outline
A3     Release 1.4's sources through global routing, pins at the slice's positions
A4     A3 continued through detailed routing, the hold ECO, sign-off and the own scripts
R18    Release 1.4: make e3-signoff from a fresh clone at 66ce246, and signoff run --release
R19    Release 1.5: flow from a fresh clone at 045dc9a, with its ECO and sign-off
R19b   ECO stage with the setup swap, hand-off and sign-off again on R19's route
R19c   The rtl check on R19's synthesized, placed, tree-step and final databases
R20    Release 1.5: make signoff from a fresh clone at a1faa3f with the ECO scripts of 4249b0f
R20b   The rtl check under other random draws on R20's final and R19's placed databases
=====  ======================================================================
