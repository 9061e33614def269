.. ----------------------------------------------------------------------------
.. spec.rst    Design, schedule, floorplan and budgets of the slice
.. ----------------------------------------------------------------------------

###########################
Oeiras-XSF Specification
###########################

Oeiras-XSF is one slice of the host-write path of a storage DPU. It
encrypts sectors with XTS-AES-256 (IEEE Std 1619-2018) and converts them
between the separated and the interleaved (extended-LBA) metadata layouts.
The DPU carries eight slices. The slice is hardened as one flat block,
``oeiras_xsf``, in ASAP7 at 943 ps (1.06 GHz) at SS, 0.63 V and 100 C,
with about 50,000 cells (estimate) and ten SRAM macros. ``E`` is the number
of AES round engines (package parameter ``ENGINES``, 2 to 4), chosen once
from the first synthesis count (section 5). The slice of releases 1.0 to
1.2 has E = 2. The derivative of sections 10 and 11 has E = 3, and its
RTL is the one that rtl/ holds since release 1.4.

Ports, stream rules, configuration, error behaviour, TAP registers and
resets are specified in the Oeiras-XSF Interface and are not repeated
here.


=========================================
1  Units and data flow
=========================================

Data moves from the west edge to the east edge. Each unit in the following
table is one module, prefixed ``xsf_``.

==================  ==========================================================
Unit                Contents
==================  ==========================================================
xsf_ingress         Skid buffers on both input streams, configuration parser,
                    byte-realigning shifter that splits interleaved metadata
                    from data, count of outstanding separated packets, sector
                    descriptor queue
xsf_data_stage      Three staging banks, each a pair of 256x64 macros (bytes
                    0 to 7 and 8 to 15 of a block), one sector a bank
xsf_meta_stage      One 64x256 macro used as a ring of input metadata entries
xsf_key_table       Two 64x256 macros (K1 and K2), 64 slot flag pairs, eight
                    format entries
xsf_cipher          Batch scheduler and loader, E round engines, one key
                    expander, output buffer of 2E blocks plus one sector of
                    clear metadata
xsf_aes_engine      Two-stage AES-256 round loop with two blocks in flight,
                    final-round bypass, local round-key register
xsf_key_expander    On-the-fly AES-256 key schedule, restarted from K1 or K2
                    at each batch
xsf_tweak           Running tweak registers and multiplication by powers of
                    alpha with the polynomial x^128 + x^7 + x^2 + x + 1
xsf_egress          Output shifter for the interleaved layout, egress
                    metadata macro (64x256) for the separated layout, output
                    skid buffers
xsf_tap             IEEE 1149.1 TAP with BYPASS, IDCODE, MBIST control and
                    status registers
xsf_mbist           March C- sequencers, one for each macro depth
Wrappers            xsf_sram_256x64, xsf_sram_64x256 (macro, BIST mux and
                    compare, scan bypass), xsf_clock_gate (ICGx2),
                    xsf_sync (two-flop synchronizer)
==================  ==========================================================

1.1  Ingress
------------

The ingress reads the sideband of each packet once, on its first beat. It
looks up the format entry and the slot flags, which are held in flops, and
decodes the format into the sector descriptor. The input layout comes from
``s_data_tuser[73]`` and not from the format, so a packet with an undefined
format is still paired with its own ``s_meta`` packet and discarded with it.

Data bytes are written into the staging banks in rotation (0, 1, 2, 0, ...),
one sector a bank. Bytes of a written word that were not received are
written as zero, and words beyond the received bytes are never read as
data. A bank is written again only after the cipher has released it, that
is after the cipher has read the last word it needs from it.

Metadata goes into the input metadata ring as one entry a sector, in sector
order. The ring is 64 words of 32 bytes and holds 32 entries, whatever M,
as the ingress keeps 32 metadata items. An entry takes one word for M = 8
or 16 and two words for M = 64, with metadata byte k in word 0 for k below 32
and in word 1 from 32 on, at bits [8j+7:8j] with j = k mod 32. Bytes not
received are zero. In the interleaved layout the
shifter writes the entries, and in the separated layout ``s_meta`` does.
The count of outstanding separated packets keeps the two writers apart.
``s_meta`` is taken only while the count is nonzero, and an interleaved
packet is started only while it is zero. Surplus ``s_meta`` words already in
the ring are skipped by the cipher when it pops the last entry of the
packet, and surplus beats after the data packet has ended are not written.
The ``s_meta`` packet of a packet with an undefined format is taken and
dropped.

A descriptor is pushed when the sector's data is staged and its metadata is
final, that is when its entry is complete or the ``s_meta`` packet has ended.
For the last sector of a separated packet the descriptor waits for the
``s_meta`` tlast, because only then is the surplus known. A sector therefore
reaches the egress with its error flag final. The descriptor carries the
fields of the following table from the ingress to the egress, so that a
later format rewrite cannot change the framing of a sector in flight.

==================  ========  ================================================
Field               Bits      Meaning
==================  ========  ================================================
lba                 64        LBA of the sector
slot, fmt           6, 3      Key slot and format index
nullpkt             1         Undefined format, one zero beat out
key_valid           1         Slot valid flag when the packet was started
enc_meta            1         M of 16 or 64 and the slot's encrypt flag set
size_4k, meta_code  1, 2      Decoded sector and metadata size
out_sep             1         Separated output layout
first, last         1, 1      First and last sector of its packet
bank                2         Staging bank
data_bytes          13        Data bytes received (0 to 4,096)
meta_bytes          7         Metadata bytes received (0 to 64)
meta_entry          1         A ring entry holds this sector's metadata
meta_drop_words     7         Ring words to skip after this entry (surplus)
error               1         Error flag of the sector, all causes
==================  ========  ================================================

A configuration packet is held until the cipher is idle, that is until
the last chunk of each popped descriptor has been accepted by the egress. It is
then applied, and only then is the next packet parsed.

1.2  Cipher and egress
----------------------

The cipher pops a descriptor, reads K2 and runs the tweak batch, then reads
K1 and runs the data batches (section 2). It reads staging words with a
latency of three cycles and feeds zero past the received bytes. For an
unloaded slot all chunks it hands on are zero, and a descriptor with an
undefined format gives one zero chunk. Chunks go to the egress in
the byte order of the sector, data first and then metadata, so the egress
sees each sector whole and in order.

The egress shifts interleaved output by 0 or 8 bytes. Since S is a multiple
of 16 and M a multiple of 8, no other shift occurs on either side. For the
separated output layout the egress writes each sector's metadata into the
egress ring (64 words of 32 bytes, 32 entries whatever M) and sends it on
``m_meta``, so ``m_meta`` can lag ``m_data`` by 32 sectors, whatever M.


=========================================
2  Cipher schedule
=========================================

A batch holds 2E blocks of one sector under one key, one block in each
engine slot. A round takes two cycles. Stage A is SubBytes, and stage B is
ShiftRows, MixColumns and AddRoundKey. The two slots of an engine alternate
between the stages one cycle apart, so 14 rounds give a batch interval of 28
cycles. Whitening (plaintext XOR tweak XOR round key 0) is done in the load
mux, and the final round writes the output buffer while the next batch
loads, so the latency of a block is at most 30 cycles.

The expander restarts from the 256-bit key read from K1 or K2 one cycle
before each batch, and round key 0 is taken straight from that read. Each
engine registers the 128-bit round key, because the broadcast crosses the
engine row. Each sector runs one tweak batch under K2, which encrypts the
LBA in one slot. The loader leaves at most four idle cycles after the tweak
batch, so that the first data batch reads T0 from a register.

The tweaks of batch k are T(2Ek + i) = T(2Ek) x alpha^i. A running
register holds T(2Ek) at the loader and a delayed copy at the output
buffer, so each side derives its own tweaks by shift and reduce. Encrypted
metadata blocks continue the sequence after the last data block. Clear
metadata, including all 8-byte fields, is parked in a 64-byte register at
the output buffer and released after the sector's last ciphertext block.

The engines cannot drop a result, so the cipher stalls as one. A single
registered enable drives the clock gates of the engines, the expander, the
round-key registers, the tweak unit and the scheduler. It falls when a batch
is about to unload and the output buffer cannot take it. With both outputs
ready the buffer drains a batch in 2E cycles, well inside 28, so the enable
stays high and the figures below hold.

2.1  Cycles per sector
----------------------

A sector of b encrypted blocks takes one tweak batch, ceil(b / 2E) data
batches and at most four idle cycles, so

    cycles = 28 x (1 + ceil(b / 2E)) + 4

The following table applies this at E = 3 (six blocks a batch).

=======  ==============  ======  ==================  =======
Sector   Metadata        Blocks  Batches with tweak  Cycles
=======  ==============  ======  ==================  =======
512      8, clear        32      1 + 6 = 7           200
512      64, encrypted   36      1 + 6 = 7           200
4,096    16, encrypted   257     1 + 43 = 44         1,236
4,096    64, encrypted   260     1 + 44 = 45         1,264
=======  ==============  ======  ==================  =======

The specification's limit for a 4,096-byte sector with 64 encrypted
metadata bytes is 1,340 cycles at E = 3, scaled by 3 / E. The following
table gives that sector at each accepted engine count.

===  ================  ==================  =======  =======  ======
E    Blocks a batch    Batches with tweak  Cycles   Limit    Margin
===  ================  ==================  =======  =======  ======
2    4                 1 + 65 = 66         1,852    2,010    158
3    6                 1 + 44 = 45         1,264    1,340    76
4    8                 1 + 33 = 34         956      1,005    49
===  ================  ==================  =======  =======  ======

At E = 3 and 1.06 GHz, 1,264 cycles carry 4,096 data bytes in 1,192 ns,
which is 27.5 Gb/s a slice and 220 Gb/s for eight. The limit of 1,340 cycles
gives 25.9 Gb/s and 207 Gb/s. The slice of releases 1.0 to 1.2 has E = 2
(section 5), at 1,852 cycles, or 18.8 Gb/s a slice and 150 Gb/s for eight,
within its limit of 2,010 cycles. The derivative has E = 3 (section 10). Such a sector is 260 beats on each 128-bit
stream, so the streams are not the bottleneck.

The workload run of the testbench prints ``FIGURE sector_cycles N``, the
longest interval between the completions of consecutive 4,096 + 64
encrypted sectors at steady state, and ``FIGURE engines N``. The goal holds
sector_cycles x engines / 3 at or below 1,340.


=========================================
3  Memories
=========================================

Ten macros are used. Their instances are given in the following table.
The wrapper instance is named in the table, and the macro inside it is
``u_macro``.

==============================  ===============  ===============  ============================
Instance                        Macro            Size (um)        Use
==============================  ===============  ===============  ============================
u_data_stage/u_bank{0,1,2}_lo   fakeram_256x64   16.72 x 42.0     Staging, bytes 0 to 7
u_data_stage/u_bank{0,1,2}_hi   fakeram_256x64   16.72 x 42.0     Staging, bytes 8 to 15
u_meta_stage/u_ram              fakeram7_64x256  33.25 x 46.8     Input metadata ring
u_key_table/u_k1                fakeram7_64x256  33.25 x 46.8     K1 of 64 slots
u_key_table/u_k2                fakeram7_64x256  33.25 x 46.8     K2 of 64 slots
u_egress/u_meta_ram             fakeram7_64x256  33.25 x 46.8     Output metadata ring
==============================  ===============  ===============  ============================

A bank pair holds 256 words of 16 bytes, which is one 4,096-byte sector, so
the three banks stage three sectors of skew between the streams. Each
64x256 macro holds 64 words of 32 bytes, which is one AES-256 key a slot for
K1 and K2 and 2 KB of metadata for each ring.

The macro area is 6 x 702.24 + 4 x 1,556.1 = 4,213.4 + 6,224.4 =
10,438 um2. All signal pins of both macros lie on one vertical edge on M4
(the west edge in R0), and M1 to M4 are blocked over the macros. A 256x64
macro has 139 signal pins and a 64x256 macro 521. Without the clocks that is
6 x 74 + 4 x 264 = 1,500 input pins.

Both macros have typical-only Liberty views (0.7 V, 25 C) with an access
time of 218 ps and setup and hold of 50 ps. Sign-off derates them by 10%,
which gives an access time of 240 ps late and 196 ps early and setup and
hold of 55 ps. The figures in this document that rest on these views are
estimates and are marked so.

All macro inputs are driven from registers in the wrapper, and all
outputs are captured in a register next to the pins. A read requested in
cycle t returns its data in cycle t + 3. In ``scan_mode`` each wrapper
returns its registered write data in place of the macro output, so capture
sees no unknown. The behavioural models written for the project keep the
kit pin names (``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``).


=========================================
4  Clocks, resets and modes
=========================================

Two clocks are used. They are asynchronous to each other in func, bist and
jtag. In shift and capture the tester drives both from one edge, so they
are timed together there and the lockup latches between them are checked.
Their periods are given in the following table, with an uncertainty of 30 ps
for setup and 8 ps for hold on both.

=======  =====  ====================  ================
Clock    Port   func, bist, jtag      shift, capture
=======  =====  ====================  ================
clk      clk    0.943 ns              10 ns
tck      tck    20 ns                 10 ns
=======  =====  ====================  ================

The crossings between the clocks are given in the following table. Run,
done and pass are levels held for many cycles of the receiving clock, so
no handshake is needed.

=============  ==========  ===================================================
Signal         Direction   Crossing
=============  ==========  ===================================================
run            tck to clk  Two-flop synchronizer, not reset, so that a run bit
                           set across an rst_n is seen at its release
done           clk to tck  Two-flop synchronizer
pass[9:0]      clk to tck  Holding register loaded at tck when the
                           synchronized done rises, while the pass bits are
                           stable
rst_n          async       Two-flop synchronizer, bypassed in scan_mode, where
                           rst_n is a clk input
trst_n         async       Asynchronous assertion, release through two tck
                           flops with asynchronous clear
=============  ==========  ===================================================

Only pass bits cross from the MBIST, never fail flags. A pass bit is reset
to 0, cleared with done when a run request is taken, and set only on a
clean completion. A
core reset during the transfer can therefore turn a pass into a fail in the
holding register, but never a fail into a pass.

The TAP flops, including the run bit and the holding register, are
DFFASRHQNx1 with a scan mux in front. ``trst_n`` clears them
asynchronously, so the run bit is defined even while ``tck`` is stopped.
``scan_mode`` holds that reset inactive, so the flops stay on the chains.
A clk-domain flop that needs a reset uses the synchronized ``rst_n``
synchronously. Datapath registers have no reset. The effect of each reset
at the ports is specified in the Oeiras-XSF Interface, section 9.

The minimum reset lengths follow from what each reset must clear. A low
``rst_n`` of four clk cycles passes the two synchronizer stages, with one
cycle of doubt about the first sample, and still holds the internal reset
for at least two edges. One edge clears every control flop, because the
skid buffers, queues and pointers all reset directly and no pipeline needs
its neighbour to drain. ``trst_n`` clears its flops asynchronously, so its
10 ns covers the pulse width of DFFASRHQNx1 many times without a tck edge,
and the two release flops then hold the controller for two tck edges, which
is why ``tms`` must be 1 there.

Five modes are signed off, each with its own SDC built on one shared file.
They are given in the following table.

=========  ================================================  =======================
Mode       Case analysis                                     Purpose
=========  ================================================  =======================
func       scan_mode 0, scan_en 0, wrappers on the           Traffic at 1.06 GHz
           functional port
bist       scan_mode 0, scan_en 0, wrappers on the BIST      March C- at 1.06 GHz
           port
shift      scan_mode 1, scan_en 1                            Scan shift at 100 MHz
capture    scan_mode 1, scan_en free and timed               Stuck-at capture at
                                                             100 MHz
jtag       scan_mode 0, scan_en 0                            TAP access with clk
                                                             running
=========  ================================================  =======================

``scan_en`` is left free in capture, so that its net to every SE pin and
clock-gate test enable is timed at 100 MHz. For the equivalence check it is
an inserted port held at 0.


=========================================
5  Floorplan
=========================================

The die is a rectangle of aspect 1.2:1, and its core comes out at 56%
utilization after routing, counting standard cells, taps and macros. The
plan estimated the cells at 7,500 um2 (about 50,000 cells), which gave a
core of 196 x 163 um. The first synthesis replaced that estimate. At E = 3
it gave 90,060 cells and 10,800 um2, and at E = 2 it gives 76,037 cells
and 9,253 um2, so E = 2 is the engine count nearest the planned 50,000
cells. The bench measures 1,850 cycles a 4,096 + 64 sector at E = 2, under
the bound of 1,852 and the limit of 2,010 (section 2.1). With 15% growth
of the cell area from scan, clock tree and repair to routing, the core
area follows as

    (9,253 x 1.15 + 10,438) / 0.56 = 37,640 um2

The first outline, a core of 218.592 x 181.440 um (39,661 um2), held that
estimate with about 5% of room. At RTL freeze the routed cells, taps and
SRAMs of run R6 took 21,447 um2, 54.1% of it, and the outline was fixed
from that figure. In run R13, on the fixed outline, the routed cells
without taps take 10,793 um2, which is 16.6% above the first synthesis, a
little over the 15% that the estimate assumed. Derived again from R13's
routed area, the die would come out 0.37 um wider and 0.31 um taller than
the fixed one, as the following table shows, and the fixed outline holds
that area at 56.2% routed utilization, inside the goal of 55.5% to 57%.
The core sits 2.16 um inside the die at the west, south and east edges and
3.24 um inside it at the north edge, for the grid reasons given below.

==========================================  ==================================
Item                                        Value
==========================================  ==================================
Cells and taps after routing (R13)          10,932 um2
SRAMs                                       10,438 um2
Core at 56%                                 21,370 / 0.56 = 38,161 um2
Die at 1.2:1 around that core               219.40 x 182.83 um
Die on the grids, as fixed                  219.024 x 182.520 um (507 x 0.432
                                            um, 676 rows of 0.27 um)
Die area and aspect                         39,976 um2, 1.200
Core (656 rows of 0.27 um)                  214.704 x 177.120 um (38,028 um2)
Routed utilization (R13)                    21,370 / 38,028 = 56.2%
==========================================  ==================================

The margin of 2.16 um is a multiple of the row height and of the M4 pitch,
so that the south macros' M4 pins lie on the M4 tracks. The die width is
rounded up to a multiple of 0.432 um, the common multiple of the site width
and the M5 pitch, and the die height to a whole row. The core's top edge
is 179.280 um, a whole number of rows and of M4 pitches, so the top margin
is 3.24 um. The north macros sit flush with it, and their M4 pins then lie
on the M4 tracks. With 659 rows (top at 180.090 um) they sat off the
tracks, and detailed routing found no path to the pins of two of them (run
R9b). The M5 strap pairs keep at least 0.35 um from every macro pin edge
for the same reason. R6's 21,447 um2 fill the same core to 56.4%.

The specification's goals hold the die at most 40,000 um2 with an aspect
of 1.19 to 1.21, which R13's die meets at 39,976 um2 and 1.200. The routed
utilization must come out between 55.5% and 57%.

Each macro faces its pins, across a channel, to the logic that uses it.
The regions are given in the following table.

======================  ======================================================
Region                  Placement
======================  ======================================================
South row, y 0 to 42    Three data banks, each pair facing a 14 um channel
                        that holds the bank wrapper (lo with pins east, hi
                        with pins west), neighbouring banks abutted back to
                        back
North row, top 46.8 um  Metadata stage (pins east) at the west edge, K1 (pins
                        east) and K2 (pins west) around a 24 um key channel,
                        egress metadata macro (pins west) at the east edge
Corridor                Ingress (west), loader and tweak, engine row with the
                        expander under the key channel, output buffer, egress
                        (east)
======================  ======================================================

The south row is 6 x 16.72 + 3 x 14 = 142.3 um wide and the north row
4 x 33.25 + 24 = 157.0 um, both inside 214.7 um. The corridor between them
is 177.12 - 42.0 - 46.8 = 88.3 um high. Macros sit flush with the core edge
and are placed by a script that finds them by master name. A macro with its
pins east is placed mirrored about the y axis. The south row is centred, so
about 36.2 um are left at each end. The north row leaves 214.7 - 157.0 =
57.7 um, which form two channels of 28.85 um, one in front of the metadata
stage's pins and one in front of the egress macro's.

The flow cuts the rows 2 um from every macro edge, so a channel holds 4 um
less of rows than its width. Each wrapper registers every macro input and
captures every output beside the pins, 138 flops for a 256x64 macro and 520
for a 64x256. The following table sizes each channel against those flops,
counted as SDFHx1 (0.365 um2), and leaves the rest of its rows to the BIST
compare, the muxes and the buffers.

====================  =====  =====================  =========  ===========  =====
Channel               Width  Rows                   Pins       Flops        Share
                      (um)   (um2)                  facing it  (um2)
====================  =====  =====================  =========  ===========  =====
Bank, each of three   14.0   10.0 x 42.0 = 420      2 x 139    276 (101)    24.0%
Key                   24.0   20.0 x 46.8 = 936      2 x 521    1,040 (379)  40.5%
North, each of two    28.85  24.85 x 46.8 = 1,163   521        520 (190)    16.3%
====================  =====  =====================  =========  ===========  =====

Run R13 routed the channels with no overflow in global routing and no
violation left in detailed routing, in the base variant's route and again
in the ECO's, so the flow sets no placement blockage in them.

Pins are placed by interface, as in the following table. The west and east
pins use the horizontal layers and the south pins the vertical ones. The
placer put the 299 west pins in 58.5 um of the edge in run R13 (y 50.6 to
109.1 um), about 0.2 um a pin. The TAP inputs, scan_en and scan_mode are
constrained to the west part of the south edge and tdo to its east part,
with the scan_out pins. Each scan_in and scan_out pin is moved by the scan
stitch to the south edge below the first and last flop of its chain
(section 8), over the banks where the chain lies above them, since the
banks block only M1 to M4.

==========  ================================================  ======
Edge        Ports                                             Pins
==========  ================================================  ======
West        clk, rst_n, s_data_*, s_meta_*                    299
East        m_data_*, m_meta_*                                296
South       scan_en, scan_mode, scan_in, scan_out, tck, tms,  55
            tdi, tdo, trst_n
==========  ================================================  ======

Signals are routed on M1 to M7. M8 and M9 carry power only.

Spare cells are placed for metal-only fixes after tape-out. They come in
groups, each of which holds the cells of the following table, all LVT
kinds that the design already uses. The AO22 is the scan mux of the flops
with a reset.

======================  ======  =========================================
Cell                    Count   Use
======================  ======  =========================================
INVx1_ASAP7_75t_L       2       inversion, polarity fixes
BUFx2_ASAP7_75t_L       2       buffering, delay
NAND2x1_ASAP7_75t_L     2       gating
NOR2x1_ASAP7_75t_L      2       gating
AOI21x1_ASAP7_75t_L     1       and-or terms
OAI21x1_ASAP7_75t_L     1       or-and terms
XNOR2x2_ASAP7_75t_L     1       compare, parity
AO22x1_ASAP7_75t_L      1       2:1 mux
SDFHx1_ASAP7_75t_L      1       state bit
TIELOx1_ASAP7_75t_L     1       ties every input of the group low
======================  ======  =========================================

A group is 104 sites wide (5.6 um) and covers 1.516 um2. The flow places
the groups after global placement, at 1% of the standard-cell area, which
gives 67 groups of 14 cells, 938 cells and 101.6 um2 in all (run R13). The
group centres are chosen among the placed flops, each next one the flop
farthest from every centre chosen so far, so that every flop has a group
near it, those in the channels between the SRAMs too. With 27,590 um2 of
core outside the SRAMs the mean pitch is about 20 um. Every flop must lie
within 20 um of a group's centre, which flow/check_placed.tcl checks at
every stage, and on the final database of run R13 the farthest lies 15.3
um away. The outputs are open. Every spare but the flop is dont_touch, so
repair and resizing leave them alone, and the flop has its clock tied, so
it is no clock sink and no timing path reaches it. The groups are created
after the scan stitch and are on no chain. Their names are
``spare_gNNN_KINDi`` (for example ``spare_g012_nand1``) and each group's
tie net is ``spare_gNNN_low``, so an ECO script finds them by query. The
spares take 0.92 uW of leakage at TT, against 100.6 uW for all 77,085
standard cells (Liberty leakage of run R13's hand-off netlist in OpenSTA,
``make spare-leakage``, an estimate).

Revision 1 (release 1.2) takes seven spares, from groups 20, 41 and 60,
and flow/check_placed.tcl then reads the list that the metal ECO writes
and requires those to drive logic and every other spare to stay tied. The
flops stay unused, because a flop's clock would join the tree. The change
and its route are recorded in runs/r15_metal.rst.


=========================================
6  Clock tree
=========================================

The tree is built by the flow's tree builder, an H-tree over clustered
registers, on the clock wire model of M5. Clock gates (ICGx2, with the
test enable SE driven by ``scan_en``) sit at each engine, the expander, the
tweak unit and the MBIST sequencers. The tck tree is small and serves the
TAP from the south edge.

The top-level branches of a tree are the loads of its first net that feeds
more than one branch with registers below it. Repeaters with one such load
form the trunk, and loads that reach no register (macro taps, dummy loads)
are left out. For clk these are the two halves of the builder's H-tree,
and for tck the eight buffers of its single level. The plan's own trunk to
the core centre with four quadrant branches is not built. The builder
balances the levels of its own tree, whereas four separately built
quadrant trees would have to be balanced against each other by hand, on
top of the gate balance below. The lockup latches therefore follow the
branches as built (section 8).

Macro clock pins are taken off the tree before CTS and hung on the
register tree after it, so that each macro clock leads its wrapper
registers by at least 55 ps at FF. Each macro gets a buffer of its own
beside its clock pin, fed from the tree net whose arrival gives that lead
through a chain of repeaters, the first at the tap and the others at most
60 um apart. One or two levels above the leaves give only 20 to 40 ps on
this tree, because a level adds about 20 ps at FF, so the tap is chosen by
arrival and lies 4 to 9 levels up. This covers the macro input hold of 55
ps (estimate, derated) without a chain of hold buffers on each of the
1,500 macro input pins. The read path keeps about 196 ps less the lead of
hold slack (estimate), because the early access time is 196 ps, so the
lead must stay well under 196 ps against the latest wrapper register too.
The tap is therefore taken early enough for the input lead and late enough
that the lead over the latest read-data capture register stays under 140
ps at FF. The macro's access time comes from a typical-only view and does
not slow at SS, while the tree buffers do, so the leads grow by about a
half from FF to SS (run R13, final database with extracted wires: 62.8 to
102.1 ps at FF and 94.2 to 156.9 ps at SS). The read paths' hold at SS is
therefore checked by the flow's repair and by sign-off at both corners,
not by the lead alone. The lead costs the write path its own length of
setup, which the registered macro inputs can give (section 9.2).

The tree builder puts the clock gates on a tree of their own, which left
the gated registers 80 to 110 ps ahead of the others at SS, so every short
path out of an engine, the expander or the tweak unit needed hold buffers.
After CTS each gate's clock pin is moved to the tree net whose arrival
puts the mean arrival of its registers on the mean of the ungated
registers. On R13's final database every gated group's mean lies within
8.9 ps of the ungated mean of 349.6 ps at SS. Port budgets count from the
mean arrival over the registers at the ports, and each of those must lie
within 5% of the period (47 ps) of it. A port register more than 30 ps
from the mean is moved to a nearby leaf or tree net that arrives within 15
ps of the mean.

The builder's nets are left as built. Every wire added after CTS (the
trunk, each macro branch) is carried by repeaters of its own, at most 40
um apart on the trunk and 60 um on a macro branch, with the first one at
the tap, so that no tree net takes a long stub. Repeaters that
repair_clock_nets had put into the builder's upper levels spread the
register arrivals from 45 ps to 165 ps at SS, which is why run R6 showed
124 ps of skew.

The builder ends each branch of its H-tree on up to 15 leaf buffers. Where
these spread over 50 um or more, the input slew of the far ones exceeded
the 60 ps budget at TT (67.6 ps in run R12). After CTS, the driver of each
tree net whose slowest load reads over 42 ps at SS with estimated wires is
copied onto its own input net, and each copy drives the loads on one side
of the net's longer axis. Both halves keep the tree's depth, so arrivals
move by a few picoseconds. The split runs ahead of the macro taps, which
are chosen by arrival, and again after the gate and port moves and the
lockups, which add loads. The target lies 18 ps under the budget, because
on one net of R12 the extracted slew at TT read 16 ps more than the
estimate at SS. On R12's placement (trial R13a) 14 nets were split, and
the worst clk tree pin went from 67.8 ps to 34.6 ps at TT with estimated
wires. In run R13 the split took 14 nets ahead of the macro taps and none
after the lockups, and on the final database with extracted wires the
worst tree pin reads 39.9 ps at TT, at the input of the tck root buffer,
within the budget.

The skew budget follows from the stage budget of section 9.1 and the port
window. The following table gives it with the figures of run R9 after the
tree step with estimated wires, which are of the release 1.0 layout, and
of run R13 on the final database with extracted wires.

====================================  ==========  ===========  ===========
Figure                                Budget      R9, tree     R13, final
                                                  step (1.0)
====================================  ==========  ===========  ===========
clk register arrival spread at SS     47 ps (5%)  30.3 ps      34.5 ps
Launch after capture at SS            30 ps       13.5 ps      5.5 ps
Port registers from their mean at SS  47 ps (5%)  13.0 ps      10.1 ps
Macro clock lead at FF                55 ps min   64.1 ps min  62.8 ps min
Clock tree pin slew at TT             60 ps max   57.4 ps max  39.9 ps max
====================================  ==========  ===========  ===========

Launch after capture is the worst over the pairs of clk registers among
the 200 worst setup paths (94 pairs at R9's tree step, 112 on R13's final
database). The clock report of the flow checks the spread and the launch
after capture at SS, the lead at FF and the slew at TT on the final
database, and fails over any budget. Sign-off checks the port registers in
every mode and corner (in R13 at most 11.6 ps in the 943 ps modes and 15.8
ps in capture). Up to release 1.3 the slew was judged at TT, where the
sign-off's clock rule for the kit sets it. At SS the worst tree pin of R13
reaches 50.3 ps, at the input of the tck root buffer, and no pin is over
60 ps. Release 1.3's derivative read 70.9 ps at SS on two pins, so since
release 1.4 the tree is built to meet the budget at SS and the clock
report judges the slew at every corner (section 11.4).

The sign-off command's clock_skew figure is a different measure and has no
bar. It is the spread of clock arrival over the register clock pins of one
clock, each taken midway between its early and late latency, with the SRAM
clock pins left out and the lockup latches counted at their opening edge.
The DLLx1 lockups open on the falling edge of clk, which reaches each clk
pin 27 to 38 ps after the rising edge at SS, because every tree buffer
falls 2 to 4 ps more slowly than it rises, so every clk lockup (56 in run
R11, 24 in run R13) arrives later than any flop. In run R11, of the
release 1.0 layout, the figure is 53.5 ps, from
``u_cipher.buffer_data[82]`` (309.6 ps, rising) to ``scan_lockup_69``
(363.1 ps, falling), two pins with no timed path between them in func. The
same measure over the 11,206 clk flops alone reads 30.3 ps, and the clock
report reads 34.5 ps because it takes the late latency, which carries the
5% late derate, at both ends. Run R12's ECO database reads 55.5 ps, and
run R13's 51.3 ps.


=========================================
7  Power
=========================================

The slice has one supply, VDD and VSS. The layers of the grid are given in
the following table.

========  ====================================================================
Layers    Use
========  ====================================================================
M1, M2    Standard-cell rails
M5 to M7  Straps, with a macro grid over each macro that reaches its M4
          power pins
M8, M9    Mesh, power only
M8        Straps of 1.8 um every 12.5 um for each net
M9        A bus of four 1.8 um straps at 4 um pitch under each bump column,
          VDD and VSS each at 50 um pitch and offset from each other by 25 um
========  ====================================================================

Across the 214.7 um core width the bump pitch gives four VDD and five VSS
columns, each with four bumps, and the easternmost VSS bus keeps three of
its straps inside the core. The bump grid (pitch, column and row offsets,
bus offsets) is written once, in the flow's bump file, from which the grid
script draws the M9 buses and a generator writes the sign-off feed points,
so both follow the die. M8 and M9 have a sheet resistance of about
0.4 ohm and a maximum width of 2 um, so a single 1.6 um strap under each
column dropped 12% of the supply, most of it along M9 and M8 near the bumps.
Each bump is taken as a 14 um pad that touches all four straps of its bus.

The IR budget of the grid is derived in section 9.4.


=========================================
8  Test
=========================================

Full scan uses SDFH flops, which have only a QN output, so the chains
invert. The 24 chains match the scan channels that the DPU top gives each
slice, and their lengths are within one flop of each other. They are
stitched in placement order by an odb script after global placement. The
scan ports lie on the south edge, so each chain takes a vertical strip of
the core with an equal share of the flops, west to east. It runs north
through the western half of its strip and back south through the eastern
half, and its scan_in and scan_out pins are moved to the south edge below
its first and last flop. Head and tail then lie within 60% of the core
height (106 um) of their pins, where chains cut in horizontal bands
reached across the whole core. On R13's final database they lie at most
75.3 um from their pins (chain 20) and most of them within 60 um. At the
placement of run R9, of the release 1.0 layout, the strip of chain 20,
over the east bank's wrapper logic, had no flop below 94 um. Within each
half the flops of one clock gate are visited in one run, so that a gated
branch is entered and left once. The falling-edge TAP flops lead the chain
whose strip holds the TAP, ahead of its tck flops.

A lockup latch (DLLx1 behind a rising-edge flop, DHLx1 behind a falling
one) is placed wherever a chain changes clock or top-level branch of the
clock tree between two flops of the same edge. A link from a falling-edge
flop to a rising-edge one is half a period long already, and a latch there
would add a shift stage. The stitch places the lockups at clock changes.
The top-level branches are those of the tree as built (section 6), so the
clock-tree step reads them from the tree once it is final, adds a lockup
at every link between two flops of one edge on different branches, clocked
with the launching flop, and writes the chain definition again. A
synchronizer first stage launches no lockup, and is moved to a link
between two flops of its own branch where one would be needed. A check on
the database then follows each chain through the netlist and fails on any
such link without a lockup, and the scan shift simulation checks each
chain's length against the definition. Shift and capture run at 100 MHz.

Memory BIST runs March C- on all ten macros in parallel at clk, with two
sequencers (256 and 64 words). The algorithm is the following sequence of
ten operations on each word, with solid backgrounds of 0 and 1:

* write 0, in any address order
* read 0 and write 1, ascending
* read 1 and write 0, ascending
* read 0 and write 1, descending
* read 1 and write 0, descending
* read 0, in any address order

The 256-word macros take 2,560 accesses, about 2.4 us at one access a
cycle at 1.06 GHz. Each wrapper compares all bits of a read against the
expected background and keeps a sticky mismatch flag, from which the pass bit is set at the end. The
TAP registers, the run sequence and the result readout are specified in the
Oeiras-XSF Interface, sections 7 and 8.

A final-netlist simulation runs BIST through the TAP. A scan shift
simulation passes a pattern through each chain.


=========================================
9  Budgets
=========================================

9.1  Round stages
-----------------

A stage-A path is one S-box between two engine registers, in table form
mapped for speed up to release 1.3, and computed in a composite field and
mapped for area since release 1.4 (section 11). The budget at SS is derived in the following table. The
late derate of 5% scales path delays by 1.05, so the 858 ps left after
uncertainty, skew and setup hold 858 / 1.05 = 817 ps of library delay.

=====================================  ========
Item                                   ps
=====================================  ========
Period                                 943
Setup uncertainty                      -30
Clock skew                             -30
SDFHx1 setup                           -25
Remaining                              858
After the 5% late derate               817
SDFHx1 clock to QN                     -77 to -100
S-box and wires                        717 to 740
=====================================  ========

The clock-to-QN range is the LVT SS table at a clock slew of 40 to 80 ps
and a load of 2.9 to 5.8 fF. At 40 ps it is 77 to 94 ps, which leaves the
S-box and its wires 723 to 740 ps, about 730 ps. Only 717 ps are left at
80 ps and the full load. The slew range covers R13's tree. Sign-off reads
at most 24.8 ps at the register clock pins at TT, and the worst pin of the
whole tree, the input of the tck root buffer, reaches 50.3 ps at SS (run
R13, final database). The slew at the register clock pins at SS is not
recorded. The skew term is the launch-after-capture figure of the skew
budget (section 6), 5.5 ps at SS on R13's final database.

A stage-B path runs from the engine's ``state_b`` register through
ShiftRows, which is wiring, MixColumns, the load mux and AddRoundKey to
``state_a``. Each MixColumns bit is the XOR of five to seven register bits,
and AddRoundKey adds the round key behind the mux, so the path is at most
five gate levels (three of XOR2, the mux and one XOR2). It has the same
817 ps of library delay as stage A and far less logic. Whitening (data XOR
tweak, one XOR2) enters on the load side of the mux, off the stage-B path.
The expander's XOR chain has no budget of its own and is held by the
flow's repair and by sign-off like every other path.

The stage-A endpoints were last reported apart in run P4, at placement
with ideal clocks (+226.7 ps at SS). No figure is recorded for stage A or
stage B alone on R13. R13's worst setup path at SS (+14.2 ps, func) runs
from the input port ``s_data_tvalid`` to ``u_ingress.data_entry0_q[59]``,
in the ingress, so every path of both stages has at least that slack. LVT
is the default flavour and SLVT is kept under 25% of the cells (3.1% of
77,085 cells in R13).

9.2  Macro paths
----------------

The macro clock leads its wrapper registers by at least 55 ps at FF
(section 6), and by 94.2 to 156.9 ps at SS on R13's final database. The
write path pays the largest lead and the read path gains the smallest. The
following table gives both at SS with the derated macro figures, so all
values are estimates. The access time carries its own 10% derate, so the
5% late derate applies to the rest of the read path. The lead is measured
against the wrapper's input registers, and the read-data registers are
taken to sit at the same lead, which R13 does not record apart.

=====================================  ==========  ==========
Item (ps)                              Write path  Read path
=====================================  ==========  ==========
Period                                 943         943
Setup uncertainty                      -30         -30
Macro clock lead at SS (R13)           -157        +94
Capture setup (macro, SDFHx1)          -55         -25
Macro access, derated                  \-          -240
Remaining                              701         742
After the 5% late derate               668         707
SDFHx1 clock to QN                     -100        \-
Left for wires and buffers             568         707
=====================================  ==========  ==========

Both paths keep over 560 ps for wires and buffers. The largest lead costs
the write path 102 ps more than the planned 55 ps would.

9.3  Hold buffers
-----------------

Hold buffers must stay under 8% of the cell area. The limit is shared out
by path class as in the following table. A buffer chain takes the class of
its ends, macro inputs first, then input ports, then scan shift (SI pins).
The cell area is that of the standard cells without taps, fill and decaps,
10,793 um2 on R13's final database, and the buffers are those that the
database holds (hold-class script, run R13).

==================  ======  ==========  =======  ==========  ======
Class               Share   Limit at    R13      R13 area    R13
                            R13 (um2)   buffers  (um2)       share
==================  ======  ==========  =======  ==========  ======
Macro inputs        3%      324         0        0.0         0.00%
Input ports         1%      108         691      50.4        0.47%
Scan shift paths    2%      216         536      39.1        0.36%
Elsewhere           2%      216         608      44.3        0.41%
Total               8%      863         1,835    133.8       1.24%
==================  ======  ==========  =======  ==========  ======

Run R6 held 3.05% in all. The shares were first set at the first
synthesis's 9,253 um2 (740 um2 for the 8%).

Without the macro clock lead, each of the 1,500 macro input pins would
need about five hold buffers. At 0.058 um2 for HB1xp67 that is 1,500 x 5 x
0.058 = 435 um2, or 4.7% of the first synthesis's cell area and 4.0% of
R13's, well over the 3% of the macro class. With the lead of section 6 R13
has no hold buffer at a macro input.

9.4  IR drop
------------

The specification's limit for static IR drop is 3% per rail at 1.25 times
sustained-encryption power. Static drop scales with current, so at the
power of the workload run the limit is 3% / 1.25 = 2.4%, the figure that
sign-off checks. Each macro counts 2.5 mW, as if it were accessed in each
cycle, which MBIST does, so the ten macros count 25 mW (estimate). The
macros' Liberty views give about 3.0 mW each on the workload run (29.8 mW
for the ten), and sign-off adds the 2.5 mW of each macro on top, so the
macros count 54.8 mW of the 99.0 mW in the drop (run R13), which is on the
safe side. The limit covers the drop inside the slice, from its bumps to
the cell rails. R13's drop is 1.13% on VDD (7.9 mV) and 1.07% on VSS (7.5
mV), under half of the limit (estimate).

9.5  Ports
----------

Inputs are driven by BUFx4_ASAP7_75t_L, outputs load 4 fF, and minimum
delays are 0. The external delays of the specification and the time left
inside the slice are given in the following table. Each input ends in a
skid-buffer register and each output leaves one, so the time inside is one
register path, the period less the external delay and the setup uncertainty
of 30 ps.

=========================  ===========  ===========  ===========  ===========
Ports                      Input delay  Inside       Output       Inside
                                                     delay
=========================  ===========  ===========  ===========  ===========
s_data_*, m_data_*         420 ps       493 ps       470 ps       443 ps
s_meta_*, m_meta_*         380 ps       533 ps       380 ps       533 ps
scan_* (10 ns)             4 ns         5.97 ns      4 ns         5.97 ns
tms, tdi, tdo (20 ns)      8 ns         11.97 ns     8 ns         1.97 ns
tms, tdi, tdo (10 ns)      4 ns         5.97 ns      4 ns         0.97 ns
=========================  ===========  ===========  ===========  ===========

The stream outputs are the tready of the inputs and the payload and tvalid
of the outputs, and the stream inputs are the reverse. Scan and TAP ports
take 40% of their clock period in all modes. ``tdo`` is launched on the
falling edge of ``tck`` and captured outside on the next rising edge, so it
gets half a period less the output delay. The chain that starts with the
falling-edge TAP flops takes its scan_in on that falling edge, which also
leaves 10 / 2 - 4 - 0.03 = 0.97 ns inside.

9.6  Hold margin
----------------

The slice is timed flat inside the DPU top, and there its hold can read
worse than in its own sign-off. It therefore keeps a hold margin of 6 ps
at every corner and in every mode. The ECO stage repairs hold to 8 ps,
2 ps over the margin for the step to sign-off's extraction of the new
wires, and the ECO's sign-off holds the 6 ps as a goal. The margin is the larger of 5 ps and the
worst loss that flat timing showed at an endpoint near the limit.

The loss was measured with ``make flat-top`` (scripts/flat_top.py) on the
final netlist and SPEF of run R11. A one-instance top wires each of its
ports to the same-named slice port, reads the slice's SPEF under the
instance path and takes the mode's constraints at its ports. The following
table compares it with the slice alone, at FF and SS in func and shift
(run R11f).

======  =====  ===========  ===========  ===========  ===========
Corner  Mode   Hold, slice  Hold, flat   Setup,       Setup, flat
                                         slice
======  =====  ===========  ===========  ===========  ===========
FF      func   +0.3 ps      -1.6 ps      +199.2 ps    +205.3 ps
FF      shift  +0.3 ps      -0.7 ps      +743.2 ps    +727.6 ps
SS      func   +20.2 ps     +20.2 ps     +21.3 ps     +21.3 ps
SS      shift  +20.2 ps     +20.2 ps     +610.9 ps    +588.6 ps
======  =====  ===========  ===========  ===========  ===========

The loss comes from the port nets. With the SPEF read under the instance
path, each port net's parasitics belong to the instance pin, so the timer
drops the wire between the top port and the slice's first cell. An input
then arrives about 4.7 ps early at FF (``s_data_tdata[6]``, 3.4 fF and 3.5
ps of wire in the slice, 0.5 fF flat), and ``tck`` loses 7.8 fF, which moves
its arrival at ``u_tap.tdo`` 23.5 ps earlier at SS. Register paths inside
the slice do not change. Over the 5,000 worst hold endpoints at FF the
largest loss at an endpoint with under 10 ps of slack was 5.4 ps
(``u_ingress.data_count_q[1]``), which sets the margin at 6 ps. A SPEF with
the port nets named at the top level gave the slice's own figures, so a
top that stitches the port nets needs no margin.

On run R12's ECO database the same comparison reads +6.8 ps flat against
+7.2 ps alone at FF in func, but -5.1 ps flat against +7.2 ps alone at FF
in shift. The endpoint is ``u_mbist.u_run_sync.sample``, the first stage
of the MBIST run synchronizer, whose data is launched on ``tck``. The
``tck`` port net loses its wire in the flat view, its launch moves earlier
and the endpoint loses 14.6 ps, more than the margin covers.

Every path launched on ``tck`` and captured on ``clk`` loses the same
launch wire in the flat view, while paths inside one clock lose it at
both ends. The ECO therefore repairs hold from ``tck`` to ``clk`` with 15
ps of uncertainty on top of the SDC's 8 ps. In the ECO's SDC, where both
clocks are timed together, two endpoints have such a path: the run
synchronizer and the scan input of ``u_data_stage.u_bank0_lo.rdata[13]``.
On R12's base database (trial R13b) the repair left the synchronizer at
+13.0 ps under the 23 ps, which is +28.0 ps against the SDC's 8 ps.

Run R13 repeated the comparison on its own ECO database, from the hand-off
netlist and SPEF, with the results of the following table.

======  =====  ===========  ===========
Corner  Mode   Hold, slice  Hold, flat
======  =====  ===========  ===========
FF      func   +7.8 ps      +5.4 ps
FF      shift  +7.8 ps      +6.8 ps
SS      func   +17.0 ps     +17.0 ps
SS      shift  +26.4 ps     +26.4 ps
======  =====  ===========  ===========

``make flat-top`` passed on R13. The worst flat hold is +5.4 ps (FF,
func). In shift at FF the worst flat endpoint is now
``u_ingress.data_entry0_q[77]`` (+6.8 ps flat against +11.0 ps alone).

9.7  Slew after the ECO
-----------------------

The ECO routes every signal net anew, and in run R12 that took three
high-fanout nets from 308 to 318 ps of slew on the base's wires to 337.5
ps at SS, over the 320 ps limit. Ahead of its repair the ECO therefore
reads the base's extracted slew, and each net whose slowest load lies
within 15% of the limit (272 ps) gets a copy of its driving buffer, on the
same input, for the half of its loads farther from the driver. The copy is
a new cell, so the frozen placement and sizes stay as they are. Trial R13b
split seven nets on R12's base database, among them the three of R12. In
run R13 the ECO split seven nets on its own base database, and sign-off
reads a worst slew of 282.7 ps at SS and 284.0 ps at FF against the 320 ps
limit, so the electrical check passed.


=========================================
10  Three-engine derivative
=========================================

The derivative ``oeiras_xsf_e3`` is revision 1 of the slice with E = 3,
hardened in an outline of its own for a DPU that needs about 210 Gb/s from
its eight slices. Its RTL is revision 1's with the package parameter
``ENGINES`` set to 3, and nothing else differs. The ports, the Oeiras-XSF
Interface, the TAP map with its IDCODE (32'h1005_F001), the modes and their
constraints, the clock and reset scheme, the scan architecture, the spare
groups, the supply bump grid and the targets are those of the slice, so
the sections above apply unless this section says otherwise.

10.1  Schedule
--------------

At E = 3 a batch holds six blocks. A 4,096-byte sector with 64 encrypted
metadata bytes is 260 blocks, so it takes one tweak batch and
ceil(260 / 6) = 44 data batches, and by the formula of section 2.1

    cycles = 28 x (1 + 44) + 4 = 1,264

against the specification's 1,340 cycles. The reference model computes the
same bound (``python3 model/xsf_model.py --schedule 3``), and the bench
measures 1,262 cycles on the derivative's RTL (run D1), two under the bound
because the loader's idle cycles after the tweak batch are fewer than the
four allowed. At 1.06 GHz a slice then carries 4,096 data bytes in 1,192
ns, 27.5 Gb/s, and eight slices carry 220 Gb/s. The output buffer drains a
batch of six blocks in six cycles, well inside the 28 of a batch, so the
cipher enable stays high with both outputs ready.

10.2  Cells by unit
-------------------

The flat first synthesis of the derivative gives 89,304 standard cells and
10,996 um2, against 75,380 cells and 9,411 um2 for revision 1 at E = 2
(run D1), 16.8% more area. The following table gives the cells and area by
unit from a synthesis that keeps every module (release 1.3's ``make
e3-units`` and ``make metal-units``, counted by scripts/unit_area.py). Kept hierarchy
stops optimization across module edges, so its totals lie 5% to 9% above
the flat ones and the table serves the split only.

==========================================  ======  =======  ======  =======
Unit                                        E = 2            E = 3
------------------------------------------  ---------------  ---------------
\                                           Cells   um2      Cells   um2
==========================================  ======  =======  ======  =======
Ingress                                     13,950  1,773    14,333  1,815
Data stage and bank wrappers                5,078   604      5,078   604
Metadata stage                              7,288   871      7,288   871
Key table                                   7,286   851      7,286   851
AES engines                                 21,080  2,306    31,625  3,457
Key expander                                4,467   519      4,467   519
Tweak unit                                  2,599   294      2,999   320
Scheduler, loader and output buffer         12,374  1,559    14,634  1,934
Egress                                      9,184   1,116    9,140   1,126
MBIST and TAP                               681     97       681     97
Top level                                   43      4        43      4
Total                                       84,030  9,994    97,574  11,598
==========================================  ======  =======  ======  =======

The third engine adds 1,152 um2 with its sixteen S-boxes and round-key
register. The output buffer and the loader grow by two block slots, and
the tweak unit by the tweaks of two more slots. No other unit depends on
E, and the ingress and egress differ by 2.4% and 0.9%, which is the
synthesis's own variation from one netlist to the next.

10.3  Outline
-------------

The outline follows section 5: 1.2:1, 56% routed utilization, the slice's
core margins and grids. A first outline scaled R13's routed cells and taps
(10,932 um2) by the flat synthesis at three engines against revision 1 at
two (10,996 / 9,411), which gave a die of 228.096 x 190.080 um. R13's
layout was synthesized from release 1.1's netlist (9,484 um2), though, so
the ratio overstated the growth, and the derivative's placement on that
die (run D1) filled 53.7%. With the slice's growth from placement to the
final database, that projects to 55.2% after routing, under the floor of
55.5%. The outline is therefore derived from the derivative's own placement
and the slice's growth after it, as in the following table.

==========================================  ==================================
Item                                        Value
==========================================  ==================================
Cells placed, derivative (D1)               11,755 um2
Growth from placement to final (R16)        10,793 / 10,230 = 1.055
Cells after routing, estimate               12,403 um2
Taps and SRAMs                              147 + 10,438 um2
Core at 56%                                 22,988 / 0.56 = 41,050 um2
Die at 1.2:1 around that core               227.35 x 189.46 um
Die on the grids                            226.800 x 189.000 um (525 x
                                            0.432 um, 700 rows of 0.27 um)
Die area and aspect                         42,865 um2, 1.200
Core                                        222.480 x 183.600 um (40,847 um2)
Utilization of the estimate                 22,988 / 40,847 = 56.3%
==========================================  ==================================

The die is the grid size nearest the 1.2:1 rectangle around that core with
an aspect of exactly 1.2. Its core sits 2.16 um inside the west, south and
east edges and 3.24 um inside the north edge, as in the slice, so that the
core's top edge (185.760 um) is a whole number of rows and of M4 pitches
and the north macros' M4 pins lie on the M4 tracks. The specification's
goals hold the die at most 44,000 um2 with an aspect of 1.19 to 1.21.

10.4  Floorplan
---------------

The regions are those of section 5 on the wider core. The south row
(142.3 um) leaves about 40 um at each end, the north row leaves channels
of 32.3 and 33.2 um in front of the metadata stage's and the egress
macro's pins, and the corridor is 183.60 - 42.0 - 46.8 = 94.8 um high. The
key channel stays at the middle of the core, so the expander sits above
the middle of the engine row and the farthest of the three engines is
about a third of the corridor away from it rather than half.

The slice's floorplan script, run at the derivative's width, put K1's pin
edge under a pair of M5 straps and a bank's within 0.18 um of one, where
the slice keeps 0.35 um (section 5). The derivative's own script
(flow/e3/floorplan.tcl of release 1.3) therefore moves each group of macros (a bank pair,
the K1 and K2 pair, each edge macro) by whole sites, by the least amount
that leaves every pin edge at least 0.9 um from the nominal strap
positions, with the edge macros moving only inward. pdngen places the
pairs up to 0.06 um off the nominal positions, so the measured clearance
is 0.846 um at the least (K1). The south pairs stand about 1.2 um apart
instead of abutting. The macro positions are given in the following
table.

=========================  ==========  ===========  ======
Macro                      x (um)      y (um)       Orient
=========================  ==========  ===========  ======
u_bank0_lo, u_bank0_hi     43.200      2.160        MY, R0
                           73.920
u_bank1_lo, u_bank1_hi     91.774      2.160        MY, R0
                           122.494
u_bank2_lo, u_bank2_hi     140.402     2.160        MY, R0
                           171.122
u_meta_stage (ingress)     2.160       138.960      MY
u_k1, u_k2                 67.718      138.960      MY, R0
                           124.968
u_egress meta RAM          191.390     138.960      R0
=========================  ==========  ===========  ======

Pins keep their sides, and the west and east edges are 6.5 um longer. The
bump grid of flow/bumps.tcl is kept in die coordinates, so the derivative
has the slice's five VSS and four VDD columns, the easternmost VSS column
at 213.36 um, and four bump rows (y 25 to 175 um). The feed points for
sign-off are written by scripts/power_sources.py from the derivative's
outline. Spare groups are placed at 1% of the cell area as in the slice,
with every flop within 20 um of a group's centre.

10.5  Clocking and test
-----------------------

The clock tree is built by the slice's hooks (section 6) on the new
outline. The engines have three clock gates instead of two, and the gate
balance, the macro taps, the port-register moves and the slew split apply
unchanged, each from the arrivals measured on the derivative's own tree.

One rule was the derivative's own in release 1.3 (flow/e3/cts_post.tcl,
which ran the
slice's step unchanged around it). The slew split places each copy of a
heavy leaf buffer at the centre of the loads it takes over, on the input
net of the buffer it copies. On the wider die one copy landed 121 um from
the H-tree buffer that feeds it, and in run D2 its input read 70.5 ps of
slew at TT on the extracted wires, over the 60 ps budget. After each pass
of the split, a copy whose input is over the split's target at SS, on a
net driven by a tree buffer, is fed through one BUFx12f halfway to it. On
D2's placement this took that pin from 90.0 to 33.4 ps at SS (wires
estimated from placement) and left the latest register of the clock at
397 ps of latency. Copies on a clock gate's net are left alone.

The scan stitch cuts the core into 24 strips with an equal share of the
12,180 scan flops as in the slice, 9.3 um wide on average, and adds
lockups at the branches of the derivative's tree.

10.6  Hold repair
-----------------

The hold repair is a scripted ECO on the routed database as in the slice
(section 9.6, 8 ps aimed, 6 ps held), but it routes only the changed nets
and their neighbours (flow/e3/eco.tcl in release 1.3, flow/eco.tcl since
release 1.4). A kept wire that ends on a pin at
any gcell line is routed again, which is the rule under which revision 1's
metal route ran without a stop on DRT-1231 (runs R15g and R15h).

The repair times its new cells on wire loads, which in R19 read -0.3 ps
where the extracted wires read -12.8 ps at SS. Cells of the paths within
3 ps of failing on the base's extracted wires therefore take their SLVT
twins before the repair, and after the ECO's route flow/eco_vt.tcl does
the same on its own extracted wires within 5 ps. The twin has the cell's
footprint and pins, so no wire moves, and a cell under 18 ps of hold
slack or driving a clock net keeps its threshold. In R20 the second swap
took 9 cells and moved setup at SS from -6.6 to +2.4 ps with hold
unchanged.

=========================================
11  Area recovery
=========================================

Release 1.4 moves the three-engine derivative into the slice's outline
(219.024 x 182.520 um) with the slice's pins, so that the DPU's eight
slots take it unchanged and each of the eight blocks needs 7% less
silicon. Its function at the ports, its modes and its limits are those of
release 1.3. The cells must shrink by at least 10.3% for that, since the
slice's core holds 10,668 to 11,238 um2 of cells, spares and taps at 55.5%
to 57% routed utilization, against the 12,531 um2 of release 1.3 (run
R17).

11.1  Where the area is
-----------------------

The final database of R17 sorts into classes as in the following table
(scripts/area_classes.tcl, which names a cell's class from its instance
name and compares its master with the synthesized netlist).

=================================  ======  ========  =====
Class                              Cells   um2       Share
=================================  ======  ========  =====
Scan flops (SDFHx1, DFFASRHQNx1)   12,180  4,440.7   35.4%
Combinational logic of synthesis   68,292  6,793.6   54.2%
Repair buffers and inverters       4,605   406.0     3.2%
Clock tree                         1,325   443.6     3.5%
Hold buffers                       2,235   162.9     1.3%
Spare groups                       1,078   116.8     0.9%
Tap cells                          5,086   148.3     1.2%
Scan buffers, lockups, latches     119     19.3      0.2%
Total                              94,920  12,531.3
=================================  ======  ========  =====

Repair upsized only 254 synthesized cells (+4.5 um2), so the growth from
synthesis to the final database is not repair of logic. The synthesized
10,995 um2 hold 646 um2 of ABC's buffers, which the floorplan step
removes, and the flops grow by 889 um2 when the scan step swaps DFFHQNx1
for SDFHx1. The tree, hold buffers, repair buffers, spares and taps add
the rest, 1,277 um2.

The logic dominates, and the engines' S-boxes dominate the logic. In the
kept-hierarchy count of section 10.2 the engines take 3,457 um2, of which
420 um2 are their 1,152 flops, so the 48 S-boxes and the MixColumns logic
take about 3,000 um2. Sixteen table-form S-boxes between two registers,
mapped alone by the flow's ABC delay script in a register-to-register
harness with ideal clocks and no wires, take 938 um2 (58.6 um2 each) and
have 640 ps of slack at 943 ps, so stage A has about 300 ps more than it
uses.

The 12,180 flops are those of the data flow of sections 1 to 3, as the
following table shows by unit. None is redundant: the largest groups are
the block slots of the loader (768) and the output buffer (768), the
parked clear metadata (512), the engines' two states and round keys
(1,152), the configuration key pair of the ingress (512), the sector
records (448), the skid buffers (660 at the ingress, 404 at the egress)
and the registered macro pins (2,816 in the ten wrappers). 9,096 of them
load under an enable, which synthesis turns into a feedback mux.

=============================  ======  ======
Unit                           Flops   um2
=============================  ======  ======
Ingress                        2,683   978.0
Data stage                     816     297.4
Metadata stage                 1,121   408.6
Key table                      1,213   442.1
Cipher (engines, loader,       3,713   1,353.4
output buffer)
Key expander                   425     154.9
Tweak unit                     384     140.0
Egress                         1,673   609.8
MBIST, TAP, reset              152     56.5
=============================  ======  ======

11.2  Measures
--------------

Two measures are taken, each from the figures above.

The S-box is computed in a composite field instead of read from a table.
The byte is mapped into GF((2^4)^2), with GF(2^4) = GF(2)[y] / (y^4 + y
+ 1) and GF(2^8) = GF(2^4)[x] / (x^2 + x + 1010b), inverted there through
the inverse of its norm in GF(2^4), and mapped back through a matrix that
holds the affine transform as well. Of the irreducible x^2 + x + lambda
and the roots that give an isomorphism, this pair has the fewest ones in
the two matrices (55). The S-box is the same function, as an SBY proof
against release 1.3's table shows for every input (tests/formal/sbox).
Sixteen of them take 554 um2 under the delay script (34.6 um2 each,
saving 24 um2 an S-box, 1,250 um2 over the 52 S-boxes of the engines and
the expander), and their path is about 300 ps longer, which stage A has
room for.

ABC maps for area instead of delay. The delay script duplicates logic to
shorten paths that have room, and on the composite-field S-box it left
six stage-A endpoints short at placement, while the area script gave
shorter paths as well as fewer cells (runs A1 and A2).

Two further measures were weighed and not taken, because the two above
reach the target without them. Clock gating of the 9,096 enabled flops
(the clockgate pass of Yosys) would remove most of their feedback muxes,
about 900 um2, but it would move every enable path onto a clock gate
whose clock leads its registers, the worst path of the design already
being such an enable (``u_ingress.packet_active_q``), and it would add
some hundred gated clocks to the tree. Writing the configuration key pair
to K1 and K2 as each half arrives would save 256 of the 512 key flops,
about 120 um2, but it changes the order of writes that section 1.1 and
the Oeiras-XSF Interface rely on for configuration in stream order. The
kit's smallest cells (xp33 to xp67 drive) stay excluded, as the platform
excludes them for pin access in dense logic. The clock tree keeps its
buffers, since its slew budget is tight already (section 6).

The estimate against the target is given in the following table, from
the synthesized netlists of runs A1 and A2 and R17's other classes, with
spares and taps scaled to the slice's core.

=================================  ========  ========  ========
Class (um2)                        R17       A1        A2
=================================  ========  ========  ========
Scan flops                         4,440.7   4,440.7   4,440.7
Combinational logic                6,793.6   5,803.4   5,270.0
Repair, tree, hold, scan, latches  1,032.0   1,032.0   1,032.0
Spares and taps                    265.1     245       245
Total                              12,531.3  11,521    10,988
Routed utilization, slice's core   60.4%     57.7%     56.3%
=================================  ========  ========  ========

A1 misses the window, and A2 lies inside it, 250 um2 under its upper end
and 320 um2 over its lower end. The risks are timing at stage A, which
placement judges, the denser core, which global routing and the hold
repair judge, and static IR drop, since the three engines now draw their
current from the slice's bump grid on a smaller die.

The synthesis that keeps every module (``make units``, counted by
scripts/unit_area.py) puts the saving in the engines and the expander, as
the following table shows against section 10.2. The other units move by
-3% to +9%, which is the mapper's own variation between the two scripts
when module edges stop optimization.

==========================================  ======  =======  ======  =======
Unit                                        Release 1.3      Release 1.4
------------------------------------------  ---------------  ---------------
\                                           Cells   um2      Cells   um2
==========================================  ======  =======  ======  =======
Ingress                                     14,333  1,815    14,123  1,756
Data stage and bank wrappers                5,078   604      5,593   659
Metadata stage                              7,288   871      7,583   891
Key table                                   7,286   851      7,802   911
AES engines                                 31,625  3,457    20,495  2,556
Key expander                                4,467   519      3,408   424
Tweak unit                                  2,999   320      2,859   312
Scheduler, loader and output buffer         14,634  1,934    14,273  1,897
Egress                                      9,140   1,126    9,358   1,142
MBIST and TAP                               681     97       786     107
Top level                                   43      4        53      4
Total                                       97,574  11,598   86,333  10,659
==========================================  ======  =======  ======  =======

11.3  Outline, pins and floorplan
---------------------------------

The die, core, rows, macro positions and supply grid are the slice's
(sections 5, 7 and 9.4), built by the slice's scripts, which find every
object by query: flow/floorplan.tcl places the ten macros as in the slice,
and flow/pdn.tcl and flow/bumps.tcl build the grid and the bumps. The
third engine sits in the corridor beside the other two, and the expander
stays under the key channel at the middle of the engine row.

The pins cannot follow the slice's scripts, because the slice's pin step
only gave each interface a span of its edge, and the IO placer chose the
positions from the slice's own placement. On the new netlist it moved 637
of the 650 signal pins by up to 34.8 um (run A2). The pin step
(flow/pins.tcl) therefore places every signal pin on the layer and
rectangle that release 1.2's LEF gives it, from flow/slice_pins.txt,
which scripts/lef_pins.py wrote from that LEF, and the IO placer finds no
pin left to place. The scan stitch no longer moves the scan ports under
its chain ends. The ports of release 1.2 run west to east in chain order,
so strip b still takes the pair of chain b. flow/check_placed.tcl holds
every port to the table to the database unit, and ``make pin-check``
holds the hand-off LEF to release 1.2's committed LEF
(handoff/oeiras_xsf.lef): names, direction, use, layer, rectangle, side,
order along each side and die size.

The goals of sign-off hold the die at most 39,977 um2 and the cells
without taps at 10,530 to 11,099 um2, which is the window of 55.5% to 57%
(10,668 to 11,238 um2) less the 138.8 um2 of tap cells that the slice's
core takes.

The derivative's own floorplan script of release 1.3, which moved its
macros off the straps of the wider die, is not needed on this outline.
The feed rule of section 10.5 now belongs to the tree step itself
(flow/cts_post.tcl), and the hold repair routes only the changed nets, as
section 10.6 describes.

11.4  Clock tree
----------------

The tree step is the slice's (section 6) with the feed rule of section
10.5, and one more rule. The split of heavy tree nets can copy the root
buffer of a gated tree, and the copy then hangs on the clock gate's own
net, far from the gate. In R17 that left two pins on the net of engine 0's
gate at 70.9 and 70.3 ps at SS after routing, where the gate (ICGx2)
drives both. After each pass of the split, a gate whose loads read over
the split's target of 42 ps at SS, with wires estimated from placement, is
given the next stronger cell of ICGx3, ICGx4 and ICGx5 until its loads are
under the target or the list ends. All four cells share one footprint
height and pin names, and the detailed placement after the step makes room
for the wider cell. In run A3 the gate of engine 0 went from ICGx2 to
ICGx5, and its loads from 92.0 to 44.0 ps. The flow's clock report
(flow/report_clocks.tcl) fails over 60 ps at any corner, and it failed on
R17's final database at SS with the two pins above.

11.5  Result
------------

The first full run in the slice's outline (A4) met the window, and the
release run R18 rebuilt its databases with the same hashes. The final
database sorts into classes as the following table gives, against R17
(scripts/area_classes.tcl, um2).

=================================  ========  ========  ========
Class                              R17       R18       Change
=================================  ========  ========  ========
Scan flops                         4,440.7   4,440.7   0
Combinational logic                6,793.6   5,497.2   -1,296.4
Repair buffers and inverters       406.0     293.1     -112.9
Clock tree                         443.6     415.3     -28.3
Hold buffers                       162.9     140.5     -22.4
Scan buffers, lockups, latches     19.3      19.4      +0.1
Spare groups                       116.8     101.6     -15.2
Tap cells                          148.3     138.8     -9.5
Total                              12,531.3  11,046.6  -1,484.7
=================================  ========  ========  ========

The cells shrink by 11.8%, and the routed utilization is 56.5% (cells and
taps 11,047 um2, SRAMs 10,438 um2; flow/check_placed.tcl), near the
middle of the window, against 56.3% estimated from A2 in section 11.2.
The logic lands 227 um2 above A2's estimate, from A3's case form of the
inverse, and the repair, tree and hold classes 164 um2 below R17's, on
a smaller core with less wire (533,620 um against 631,292 um). Setup
at SS is +36.8 ps against R17's +4.6 ps, hold at FF +7.2 ps, the SLVT
share 10.2% of the cells, power at workload 99.6 mW against 108.0 mW, and
static IR drop 1.13% on VDD and 1.09% on VSS. The worst clock-tree pin
reads 53.2 ps at SS, 43.6 ps at TT and 43.4 ps at FF.
