.. ----------------------------------------------------------------------------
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
| S5   | A 620-byte interleaved packet in a 512 + | Minor    | Every partial last sector is zero-   | errors (620-byte interleaved   | pass, S1               |
|      | 8 format ends inside its second sector,  |          | filled and flagged. Only surplus     | 512 + 8 packet)                |                        |
|      | and one rule completes it with zeros     |          | s_meta bytes are dropped.            |                                |                        |
|      | while another drops the bytes after the  |          |                                      |                                |                        |
|      | last whole sector.                       |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| S6   | A core reset during the transfer of the  | Serious  | Pass bits cross instead of fail      | reset_cdc (resets across the   | pass, S1               |
|      | BIST results to tck can make a failing   |          | flags. They reset to 0, are cleared  | done and pass transfer with a  |                        |
|      | macro read as passed.                    |          | at the start of a run and are set    | stuck macro), mbist with a     |                        |
|      |                                          |          | only on a clean completion.          | stuck macro                    |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| C1   | The routed utilization of R6 is 54.1%,   | Serious  | The die is 219.024 x 182.520 um      | check_placed (final stage),    | R9: the narrowed       |
|      | under the specification's 56%, while the |          | (39,976 um2, aspect 1.200), inside   | signoff goals                  | window fails on R2's   |
|      | outline was called met and the placement |          | the locked goals. Pins, grid, M9     |                                | routed database        |
|      | check accepted 50% to 56% after routing. |          | bump buses and sign-off feed points  |                                | (54.3%) and passes on  |
|      |                                          |          | follow it by query or from one bump  |                                | R9 (54.3%) and passes  |
|      |                                          |          | file. The final window of            |                                | on R9 (55.8%)          |
|      |                                          |          | check_placed is 55.5% to 57%.        |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| C2   | Chains cut in horizontal bands put the   | Serious  | Each chain is a vertical strip, up   | check_placed (distance of      | R9: ends 8.5 to 99.8   |
|      | northern chains' heads and tails up to   |          | its western half and down its        | every chain end from its pin,  | um from their pins at  |
|      | the core height from their south-edge    |          | eastern half, with its scan pins     | at most 60% of the core        | placement, R9: chain   |
|      | pins, and the scan_in wires cross the    |          | moved under its ends.                | height), scan shift simulation | ends at most 75.3 um   |
|      | data corridor (R6: worst hold from       |          |                                      |                                | from their pins on the |
|      | scan_in[3] to a head in the north-west   |          |                                      |                                | final database         |
|      | corner).                                 |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| C3   | Lockups sat at the quadrant borders of a | Serious  | The clock-tree step reads the top-   | check_placed (each chain       | R9: 78 crossings, none |
|      | planned trunk that was never built, so   |          | level branches from the built tree   | followed through the netlist;  | without a lockup; the  |
|      | the top-level branches of the built tree |          | and adds a lockup at every link      | a crossing without a lockup    | check fails with one   |
|      | were not the ones the chains were        |          | between flops of one clock and edge  | fails)                         | lockup removed         |
|      | latched against.                         |          | on different branches. The plan's    |                                |                        |
|      |                                          |          | own trunk is not built.              |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| C4   | R6's clk skew was 124 ps at SS (13% of   | Serious  | Skew budget in the specification:    | clock report at SS (fails over | R9: 34.5 ps spread and |
|      | the period) with setup met by 13.9 ps,   |          | spread 5% of the period, launch      | budget)                        | 10.0 ps launch after   |
|      | and port hold counts from the mean       |          | after capture 30 ps on the worst     |                                | capture at SS,         |
|      | arrival of the port registers.           |          | setup paths. The clock-tree hook no  |                                | extracted (R6: 124 ps) |
|      |                                          |          | longer puts repeaters into the       |                                |                        |
|      |                                          |          | builder's nets.                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| C5   | The ECO stage did not route (R7): a      | Serious  | The cause of both tries was found:   | make eco on the routed         | open: on R9 the router |
|      | crash on a port net, then a million      |          | extraction in the routing session    | database                       | stops on a pin without |
|      | violations in the first iteration.       |          | rewrites the routed wires. The ECO   |                                | access point           |
|      |                                          |          | reads a SPEF from a session of its   |                                | (DRT-1231) in its      |
|      |                                          |          | own, locks unchanged cells and       |                                | third iteration; sign- |
|      |                                          |          | reroutes only changed nets and their |                                | off takes the base     |
|      |                                          |          | neighbours.                          |                                | variant                |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| C6   | The layout picture shows the signal      | Minor    | The picture is drawn from the        | make layout-png                | R9: runs/routed.png    |
|      | wires over everything, so the floorplan  |          | database: die, core, rows, cells,    |                                |                        |
|      | cannot be read.                          |          | macros with their names and the M8   |                                |                        |
|      |                                          |          | and M9 mesh, without signal wires.   |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| C7   | The bench does not show that scan_mode   | Serious  | Scan mode is specified port by port  | resets and tap runs            | M4: pass after the RTL |
|      | holds the TAP reset inactive, and the    |          | (Interface, section 10) and tested   |                                | change, 26 of 30       |
|      | ports in scan mode were specified only   |          | in the resets and tap runs. The test |                                | mutants                |
|      | by the reset bypass.                     |          | found that the handshake mask        |                                |                        |
|      |                                          |          | followed the synchronized reset in   |                                |                        |
|      |                                          |          | scan mode, and the RTL was changed.  |                                |                        |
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
| D4   | Sign-off adds 2.5 mW to each macro on    | Minor    | Section 9.4 counts 79.8 mW.          | sign-off ir                    | R9: 1.13% (7.9 mV) at  |
|      | top of its Liberty power, so the macros  |          |                                      |                                | 98.9 mW                |
|      | count 79.8 mW, not the 54.8 mW of the    |          |                                      |                                |                        |
|      | budget.                                  |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| D5   | scan_mode rising while trst_n is low     | Minor    | scan_mode may rise only while trst_n | tap run (trst_n in scan mode)  | M4: pass               |
|      | releases the TAP reset, which the scan-  |          | is high (Interface, section 10).     |                                |                        |
|      | mode section leaves undefined.           |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| D6   | Section 6 describes the macro clock      | Minor    | Only the chain of repeaters is       | review of section 6            | fixed in the text      |
|      | branch both as one buffer halfway to the |          | described.                           |                                |                        |
|      | tap and as a chain of repeaters from the |          |                                      |                                |                        |
|      | tap.                                     |          |                                      |                                |                        |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+------------------------+
| D7   | Section 5 quotes 1,850 cycles where      | Minor    | 1,850 is the bench figure and 1,852  | review of sections 5 and 9.5,  | R9: 0 router           |
|      | section 2.1 derives 1,852, the falling-  |          | the bound. The core is 656 rows      | routing                        | violations after the   |
|      | edge TAP chain head has 0.97 ns inside,  |          | high, so its top (179.28 um) lies on |                                | change                 |
|      | not 5.97, and the die width grid is the  |          | the M4 grid, and the M5 straps keep  |                                |                        |
|      | M5 pitch, not M4, while the north        |          | 0.35 um from every macro pin edge,   |                                |                        |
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
2  Runs
=========================================

The runs that give the results are listed in the following table. Each is
recorded in runs/README.rst with its commit.

=====  ======================================================================
Run    Content
=====  ======================================================================
S1     signoff run --only lock,design,bench: the twelve bench runs on the RTL
F1     make fourstate: Icarus, trst_n pulsed with tck held at 0
P2     Flow to global placement at E = 2 on the first outline (runs/README.rst)
P3     Flow to global placement at E = 2 on the present outline (runs/README.rst)
P5     Flow to global placement with the scan chains stitched (runs/README.rst)
R1     Clock tree and global route of P5 (runs/README.rst)
R4     Sign-off function, logic, power and deck groups on the routed database R2
R6     Second full pass to GDS, every sign-off group and the own scripts on its routed database
M4     signoff run --only lock,design,bench,coverage,mutants after the scan-mode RTL change
R9     Third full pass on the locked outline, with the tree, chain and lockup changes (runs/r9_outline.rst)
=====  ======================================================================
