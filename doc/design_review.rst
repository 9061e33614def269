.. ----------------------------------------------------------------------------
.. design_review.rst    Failing cases of the plan and their cover
.. ----------------------------------------------------------------------------

###########################
Oeiras-XSF Design Review
###########################

The plan of the slice was worked through concrete cases before design work,
by reviewers who had no part in it, and again after the changes that the
first findings caused. Each row of the table gives a case that breaks the
plan, its severity, the fix now in the design, and the test or run that
covers it. Rows R1 to R12 are the findings on the first plan and rows S1 to
S6 those on the revised one. The current rules are those of the Oeiras-XSF
Interface and the Oeiras-XSF Specification.


=========================================
1  Findings
=========================================

The findings are given in the following table.

+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| ID    | Failing case                                   | Severity | Fix                                      | Covered by               | Result  |
+=======+================================================+==========+==========================================+==========================+=========+
| R1    | Setting run during traffic switches every      | Serious  | A run request closes the inputs at a     | review:R1, mbist         | pending |
|       | wrapper to the BIST port while both inputs     |          | packet boundary and starts March C- only |                          |         |
|       | still take beats. Beats are lost, and later    |          | after the slice has drained. tready      |                          |         |
|       | sectors leave under an all-zero key with their |          | stays 0 until run is cleared. The start  |                          |         |
|       | slots still valid. An rst_n pulse with run     |          | clears slot flags, format table and      |                          |         |
|       | held restarts March C- with the inputs open.   |          | staging pointers.                        |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| R2    | A trst_n sampled at tck does nothing while tck | Serious  | trst_n clears the TAP controller, IR and | fourstate (tck at 0      | pending |
|       | is stopped, so the run bit keeps its power-up  |          | run bit asynchronously on DFFASRHQNx1    | through reset), tap on   |         |
|       | value and March C- can start by itself after   |          | flops, with release synchronized to tck  | the final netlist        |         |
|       | rst_n.                                         |          | and tms held at 1 for two tck edges.     |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| R3    | With m_meta stalled and 32 sectors of one      | Serious  | The format is decoded once, and the      | review:R3                | pending |
|       | format in the egress, a rewrite of that format |          | descriptor carries sector size, metadata |                          |         |
|       | makes the egress frame them anew, and m_meta   |          | size, output layout and encrypt flag to  |                          |         |
|       | falls out of step with m_data.                 |          | the egress.                              |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| R4    | A packet that ends early leaves an earlier     | Serious  | Every byte not received, partial sector  | review:R4, errors        | pending |
|       | sector's plaintext in its bank, and the loader |          | or hole, is written as zero and flags    |                          |         |
|       | encrypts it under the new sector's key. A      |          | its sector, and the cipher feeds zero    |                          |         |
|       | tkeep hole needs two shift amounts in one      |          | past the received bytes (S5).            |                          |         |
|       | beat.                                          |          |                                          |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| R5    | The fail flags cross to tck with nothing to    | Minor    | A tck holding register loads the results | sign-off crossing check  | pending |
|       | qualify the capture, so a poll during a run    |          | when the synchronized done rises (pass   | in every mode, mbist     |         |
|       | samples changing bits and the crossing check   |          | bits, S6).                               | (poll during a run)      |         |
|       | finds no qualifier.                            |          |                                          |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| R6    | With 8-byte protection information and         | Serious  | Clear metadata is parked in a 64-byte    | formats, review:R6       | pending |
|       | interleaved output, clear metadata reaches the |          | register at the output buffer and        |                          |         |
|       | output buffer about 28 cycles before the       |          | released after the sector's last         |                          |         |
|       | sector's last ciphertext blocks and leaves     |          | ciphertext block.                        |                          |         |
|       | inside the data.                               |          |                                          |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| R7    | With the input layout taken from the format,   | Serious  | The metadata ring has one writer at a    | skew, review:R7          | pending |
|       | metadata leading on s_meta and metadata split  |          | time and one entry a sector, in sector   |                          |         |
|       | from an interleaved packet share one macro in  |          | order, under the admission rules of S1.  |                          |         |
|       | arrival order and are paired with the wrong    |          |                                          |                          |         |
|       | sectors.                                       |          |                                          |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| R8    | The engines write 2E results 28 cycles after   | Serious  | The cipher stalls as one through its     | workload (FIGURE         | pending |
|       | loading whatever m_data_tready does. Without a |          | clock gates when the output buffer       | sector_cycles), stalls   |         |
|       | rule a stall loses a batch, and an admission   |          | cannot take an unloading batch. The      |                          |         |
|       | check at load time stretches a batch to about  |          | buffer holds 2E blocks and one sector of |                          |         |
|       | 34 cycles (about 1,528 cycles a 4,096 + 64     |          | clear metadata.                          |                          |         |
|       | sector).                                       |          |                                          |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| R9    | scan_en held constant in all five modes leaves | Serious  | scan_en is free and timed in capture.    | report_checks from       | pending |
|       | its net to every SE pin untimed, and sign-off  |          |                                          | scan_en in capture at SS |         |
|       | rejects an inserted enable that keeps one      |          |                                          | and FF                   |         |
|       | value in every mode.                           |          |                                          |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| R10   | Each of the 1,500 macro input pins needs about | Serious  | Macro clocks lead their wrapper          | hold-buffer area by      | pending |
|       | 55 ps of hold at FF, about five buffers a pin. |          | registers by at least 55 ps at FF, and   | class, macro-pin hold    |         |
|       | That is 4 to 7% of the cell area, and with     |          | the 8% is shared out by path class.      | slack at FF              |         |
|       | port and shift repair it breaks the 8% limit.  |          |                                          |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| R11   | The stage-A budget of about 780 ps leaves out  | Serious  | Stage A is restated as about 730 ps for  | stage-A timing after     | pending |
|       | clock-to-QN of 77 to 94 ps at SS under the 5%  |          | the S-box and its wires, and whitening   | synthesis and placement, |         |
|       | derate. An S-box sized to it misses by about   |          | stays in stage B.                        | with the SLVT share      |         |
|       | 50 ps on every engine, and repair pushes       |          |                                          |                          |         |
|       | S-boxes to SLVT past the 25% cap.              |          |                                          |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| R12   | With clk and tck asynchronous in every mode,   | Minor    | In shift and capture both clocks come    | shift-mode timing        | pending |
|       | the lockup-latch links where a chain changes   |          | from one tester edge and are timed       | through DLLx1 at SS and  |         |
|       | clock are never timed or repaired for hold.    |          | together.                                | FF, scan shift           |         |
|       |                                                |          |                                          | simulation               |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| S1    | A change of input layout on an empty ring      | Serious  | s_meta is taken only while a started     | skew                     | pending |
|       | (separated A with late s_meta, interleaved B,  |          | separated packet awaits its s_meta       |                          |         |
|       | separated C, or s_meta running ahead) pairs    |          | tlast, and an interleaved packet is      |                          |         |
|       | metadata with the wrong sector or hangs.       |          | started only when none is outstanding.   |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| S2    | A BIST request closes s_meta while a started   | Serious  | s_data closes at its packet boundary,    | mbist                    | pending |
|       | separated sector still needs its metadata, so  |          | and s_meta stays open until every        |                          |         |
|       | the slice never drains.                        |          | outstanding s_meta tlast has arrived.    |                          |         |
|       |                                                |          | Then the slice drains and March C-       |                          |         |
|       |                                                |          | starts.                                  |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| S3    | After BIST has cleared the format table, a     | Serious  | The input layout is s_data_tuser[73]. An | errors, mbist            | pending |
|       | separated packet with an undefined format      |          | undefined format discards the data       |                          |         |
|       | cannot be paired with its s_meta packet, so    |          | packet and, if separated, its s_meta     |                          |         |
|       | later sectors carry the metadata of their      |          | packet, and returns one zero beat with   |                          |         |
|       | predecessors.                                  |          | the error flag.                          |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| S4    | When two sectors share a beat, the output      | Serious  | m_data_tuser describes the sector whose  | errors, formats          | pending |
|       | error flag has no defined sector.              |          | first byte is in the beat, and a sector  |                          |         |
|       |                                                |          | starts only after its data and metadata  |                          |         |
|       |                                                |          | have fully arrived.                      |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| S5    | A 620-byte interleaved packet in a 512 + 8     | Minor    | Every partial last sector is zero-filled | errors                   | pending |
|       | format ends inside its second sector, and one  |          | and flagged. Only surplus s_meta bytes   |                          |         |
|       | rule completes it with zeros while another     |          | are dropped.                             |                          |         |
|       | drops the bytes after the last whole sector.   |          |                                          |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+
| S6    | A core reset during the transfer of the BIST   | Serious  | Pass bits cross instead of fail flags.   | reset_cdc, mbist_stuck   | pending |
|       | results to tck can make a failing macro read   |          | They reset to 0, are cleared at the      |                          |         |
|       | as passed.                                     |          | start of a run and are set only on a     |                          |         |
|       |                                                |          | clean completion.                        |                          |         |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+---------+

The review found the following sound: the cycles per sector (200, 200,
1,236 and 1,264 at E = 3, and 1,852 and 956 at E = 2 and 4), the hand-off of
the round key and T0 at batch edges, the staging sizes, the single-port
macro schedule, the registered tready of the skid buffers, the macro area of
10,438 um2 in a core of 196 x 163 um, the pin counts of each edge, the IR
limit of 2.4% at workload power, and the lockup-latch and clock-gate cells.


=========================================
2  Runs
=========================================

The runs named in the table are given in the following table. Testbench
runs are selected with ``+test=NAME``, and ``review:Rn`` is the case of
finding Rn in the review run.

=================================  ==========================================
Run                                Content
=================================  ==========================================
workload                           Sustained 4,096 + 64 encrypted traffic,
                                   FIGURE sector_cycles and activity for power
formats                            Every format and both layouts, byte-exact
                                   against the model
stalls                             Random tready on both outputs
skew                               Lead and lag of s_meta and s_data, changes
                                   of input layout
config                             Configuration packets and their order
errors                             Partial sectors, holes, short and surplus
                                   metadata, unloaded slot, undefined format,
                                   malformed configuration
resets                             Each reset alone and together, mid-traffic,
                                   at minimum length, first-cycle access
reset_cdc                          Resets in each cycle of a clock crossing
mbist                              BIST through the TAP during traffic
mbist_stuck                        BIST with a stuck macro bit
tap                                TAP registers and instructions
review                             One case for each finding R1 to R12
fourstate                          Four-state Icarus run, no unknown control
                                   output after reset
stage-A timing                     Stage-A endpoints at SS with the SLVT share
hold-buffer area by class          Hold-buffer area of each path class after
                                   hold repair
shift-mode timing through DLLx1    Lockup-latch paths at SS and FF
report_checks from scan_en         scan_en paths in capture at SS and FF
sign-off crossing check            Clock-domain crossings in every mode
scan shift simulation              A pattern through every chain
=================================  ==========================================
