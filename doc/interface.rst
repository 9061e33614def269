.. ----------------------------------------------------------------------------
.. interface.rst    Ports, streams and registers of the slice
.. ----------------------------------------------------------------------------

###########################
Oeiras-XSF Interface
###########################

Oeiras-XSF (module ``oeiras_xsf``) is one slice of the host-write path of a
storage DPU. It encrypts sectors of 512 or 4,096 bytes with XTS-AES-256 and
converts them between the interleaved (extended-LBA) and the separated
metadata layouts. Sectors enter on a 128-bit data stream and a 64-bit
metadata stream and leave on a matching pair of streams. Keys, slot flags
and formats are loaded by configuration packets on the data stream. An
IEEE 1149.1 TAP starts the memory BIST and reads its results.

This document gives everything that is seen at the ports and registers.
``E`` is the number of AES round engines (package parameter ``ENGINES``),
2 in the slice and 3 in its derivative ``oeiras_xsf_e3``. ``S`` is the sector size and ``M`` the metadata size of a
format, both in bytes.


=========================================
1  Ports
=========================================

The ports of ``oeiras_xsf`` are listed in the following table. All outputs
are flop outputs except ``scan_out`` and the four stream handshake outputs,
which are skid-buffer flops masked by the synchronized core reset
(section 9). ``tdo`` comes from a flop on the falling edge of ``tck``.

================  =====  =====  ========  ==============================================
Port              Dir    Width  Clock     Description
================  =====  =====  ========  ==============================================
clk               in     1      \-        Core clock, 943 ps period in functional use
rst_n             in     1      async     Core reset, active low (section 9)
s_data_tdata      in     128    clk       Input data, byte i in bits [8i+7:8i]
s_data_tkeep      in     16     clk       Byte qualifiers of s_data_tdata
s_data_tlast      in     1      clk       Last beat of a packet
s_data_tuser      in     75     clk       Packet sideband, read on the first beat
                                          of a packet only (section 2.2)
s_data_tvalid     in     1      clk       Input data valid
s_data_tready     out    1      clk       Input data ready
s_meta_tdata      in     64     clk       Separated input metadata, byte i in
                                          bits [8i+7:8i]
s_meta_tkeep      in     8      clk       Byte qualifiers of s_meta_tdata
s_meta_tlast      in     1      clk       Last beat of a metadata packet
s_meta_tvalid     in     1      clk       Input metadata valid
s_meta_tready     out    1      clk       Input metadata ready
m_data_tdata      out    128    clk       Output data, byte i in bits [8i+7:8i]
m_data_tkeep      out    16     clk       Byte qualifiers of m_data_tdata
m_data_tlast      out    1      clk       Last beat of a packet
m_data_tuser      out    74     clk       Sector sideband (section 2.7)
m_data_tvalid     out    1      clk       Output data valid
m_data_tready     in     1      clk       Output data ready
m_meta_tdata      out    64     clk       Separated output metadata, byte i in
                                          bits [8i+7:8i]
m_meta_tkeep      out    8      clk       Byte qualifiers of m_meta_tdata
m_meta_tlast      out    1      clk       Last beat of a metadata packet
m_meta_tvalid     out    1      clk       Output metadata valid
m_meta_tready     in     1      clk       Output metadata ready
tck               in     1      \-        TAP clock, 20 ns period, asynchronous to clk
tms               in     1      tck       TAP mode select, sampled on the rising edge
tdi               in     1      tck       TAP data in, sampled on the rising edge
tdo               out    1      tck       TAP data out, changes on the falling edge
trst_n            in     1      async     TAP reset, active low (section 9)
scan_en           in     1      \-        Scan shift enable, 0 in functional use
scan_mode         in     1      \-        Scan test mode, 0 in functional use
scan_in           in     24     clk, tck  Scan chain inputs, unused in functional use
scan_out          out    24     clk, tck  Scan chain outputs, undefined in functional use
================  =====  =====  ========  ==============================================

``scan_mode`` and ``scan_en`` must be 0 for all functions described in this
document. The RTL leaves ``scan_in`` unconnected and ties ``scan_out`` to 0
until the chains are stitched.

On the stream outputs only ``tvalid`` (and ``tready`` of the inputs) is
defined in all cycles. ``tdata``, ``tkeep``, ``tlast`` and ``tuser`` of an
output are defined only while its ``tvalid`` is 1. ``tdo`` is known from the
first assertion of ``trst_n`` on.


=========================================
2  Streams
=========================================

2.1  Handshake and byte order
-----------------------------

The four streams follow the AMBA AXI4-Stream protocol. A beat is transferred
at a rising edge of ``clk`` at which ``tvalid`` and ``tready`` are both 1.
The slice holds an output beat unchanged until it is transferred, and input
sources must do the same. The sink may change ``m_data_tready`` and
``m_meta_tready`` in any cycle.

A packet is a byte stream. Byte 0 is ``tdata[7:0]`` of the first beat, byte
15 of a data beat is ``tdata[127:120]``, and the next beat continues with
byte 16. Metadata beats hold 8 bytes in the same order.

2.2  Input sideband
-------------------

``s_data_tuser`` is read on the first beat of a packet and ignored on the
later beats. Its fields are given in the following table.

=========  =================  ================================================
Bits       Field              Meaning
=========  =================  ================================================
[63:0]     LBA                LBA of the first sector of the packet
[69:64]    Key slot           Slot of the packet's keys and flags (0 to 63)
[72:70]    Format index       Entry of the format table (0 to 7)
[73]       Input layout       0 interleaved, 1 separated (metadata on s_meta)
[74]       Configuration      1 for a configuration packet (section 4)
=========  =================  ================================================

Sector j of a packet (j = 0, 1, ...) has LBA + j, counted modulo 2^64.
All sectors of a packet use the same slot and format. A packet may hold
any number of sectors.

The slot flags and the format entry that apply to a packet are those left
by the earlier configuration packets, resets and memory BIST runs, in
stream order (sections 4, 8 and 9).

2.3  Layouts
------------

In the interleaved layout each sector is its S data bytes followed by its M
metadata bytes, and the sectors of a packet follow each other without gaps
across beat boundaries. The sector unit ``U`` is S + M. A 520-byte unit
ends in the middle of a beat, so the next sector starts at byte 8 of that
beat.

In the separated layout ``s_data`` carries only the S data bytes of each
sector (U = S), and ``s_meta`` carries the M metadata bytes of each sector,
back to back, in one metadata packet per data packet.

The input layout is chosen per packet by ``s_data_tuser[73]``. The output
layout is a field of the format entry, so any input layout can leave in
either output layout.

2.4  Sector count
-----------------

The byte count ``B`` of a data packet is 16 for each beat before the last,
plus the index of the highest kept byte of the last beat plus one (0 if the
last beat has ``tkeep`` = 0). The packet holds

    N = max(1, ceil(B / U))

sectors, and sector j covers packet bytes jU to (j+1)U - 1. Only the last
sector can be incomplete. It is completed with zero bytes and flagged as an
error (section 5). No byte of the data stream is ever dropped.

A byte whose ``tkeep`` bit is 0 is a hole. Holes are the 0 bits of
``tkeep`` before the last beat, the 0 bits below the highest kept byte of
the last beat, and the whole last beat when its ``tkeep`` is 0. A hole is
taken as a zero byte, and the sector that holds its position is flagged. A
hole at a position of N x U or above flags sector N - 1.

For example, an interleaved packet of 620 bytes in a 512 + 8 format holds
two sectors. Sector 1 received 100 bytes, so it leaves as 100 received
bytes and 420 zero bytes, with its error flag set.

2.5  Separated metadata
-----------------------

Each separated data packet is paired with one ``s_meta`` packet, in the
order of the data packets. Pairing is by count only, and configuration
packets and interleaved packets have no ``s_meta`` packet.

The metadata byte count ``B_meta`` is counted like B, with 8 bytes per beat.
Sector j takes metadata bytes jM to (j+1)M - 1. A missing byte is zero and
flags its sector. Bytes at position N x M and above are surplus. They are
dropped, and they flag sector N - 1. Holes in ``s_meta`` follow the rule of
section 2.4. An ``s_meta`` packet of any length is accepted, and a surplus
does not stall the stream.

2.6  Admission and flow control
-------------------------------

The slice counts the separated data packets whose first beat it has taken
and whose ``s_meta`` packet has not yet ended with ``tlast``. The count
includes packets with an undefined format. The following rules apply.

* ``s_meta`` beats are taken into the metadata ring only while the count is
  nonzero. While it is zero, ``s_meta`` may still take up to two beats
  into its skid buffer, and those beats wait there.
* An interleaved data packet is started only when the count is zero. Until
  then its first beat waits in the skid buffer and ``s_data`` stalls.
* A separated data packet is started whether the count is zero or not, as
  long as fewer than four are outstanding. The fifth waits and ``s_data``
  stalls.

With these rules the metadata ring is written by one source at a time, in
sector order, and a change of input layout needs no empty ring.

The following table gives how far each stream of a pair can run ahead of
the other.

========================  ====================================================
Case                      Limit
========================  ====================================================
s_meta ahead of s_data    32 sectors, whatever M, within the started
                          separated packets
s_data ahead of s_meta    3 staged sectors whose metadata is not complete,
                          and 4 started packets whose s_meta packet has not
                          ended
m_data ahead of m_meta    32 sectors, whatever M
========================  ====================================================

Beyond these limits the leading stream stalls, after at most 3 more
``s_meta`` beats, or 4 more sectors on ``m_data``. To avoid a deadlock the
source must keep presenting ``s_data`` while ``s_meta`` is stalled and
``s_meta`` while ``s_data`` is stalled, and the sink must keep taking
``m_data`` while ``m_meta`` is stalled and the reverse. A sink that takes
only one output stream stalls the slice.

2.7  Output packets
-------------------

Each data packet leaves as one ``m_data`` packet, in input order.
Configuration packets produce no output. The output packet holds the N
sectors of the input packet, each at its full length whatever arrived. In
the interleaved output layout each sector is S + M bytes on ``m_data``. In
the separated output layout ``m_data`` carries S bytes per sector, and one
``m_meta`` packet of N x M bytes goes with each ``m_data`` packet, with
``m_meta_tlast`` on its last beat.

``tkeep`` is all ones on each output beat except the last beat of a
packet, on which the low (bytes mod 16) bytes are kept, or all 16 if the
byte count is a multiple of 16. Since S is a multiple of 16 and M a
multiple of 8, only an interleaved packet with M = 8 and odd N ends on a
half beat (``m_data_tkeep`` = 16'h00FF). All ``m_meta`` beats have
``m_meta_tkeep`` = 8'hFF.

``m_data_tuser`` is 0 on a beat that holds no first byte of a sector. On a
beat that holds one, it describes that sector. At most one sector starts in
a beat, because a sector is at least 512 bytes long on ``m_data``. The fields are given in the
following table.

=========  =================  ================================================
Bits       Field              Meaning
=========  =================  ================================================
[63:0]     LBA                LBA of the sector
[69:64]    Key slot           Slot of the packet
[72:70]    Format index       Format index of the packet
[73]       Error              The sector is flagged (section 5)
=========  =================  ================================================

In a 512 + 8 interleaved packet, for example, beat 32 holds the 8
metadata bytes of sector 0 and the first 8 bytes of sector 1, and its
``m_data_tuser`` describes sector 1. The error flag of sector 0 is on beat 0.

``m_meta`` carries no sideband. The order of beats between ``m_data`` and
``m_meta`` is free within the lag of section 2.6, and each stream by
itself is in sector order.

2.8  Throughput
---------------

With both outputs ready and both inputs presented without gaps, a stream of
4,096-byte sectors with 64 encrypted metadata bytes takes at most
1,340 x 3 / E cycles a sector (1,340 cycles for E = 3) at steady state. The
schedule behind this figure is derived in the Oeiras-XSF Specification,
section 2.1. A sector completes at the transfer of its last output beat, on
``m_data`` or ``m_meta``, whichever is later.

The slice (E = 2) and the derivative (E = 3) differ at the ports only in
this figure, 2,010 and 1,340 cycles a sector. Their ports, stream rules,
configuration, sector results, resets and TAP registers are the same, and
so is the IDCODE, which therefore does not tell the two apart.


=========================================
3  Encryption
=========================================

Sectors are encrypted with XTS-AES-256 as defined in IEEE Std 1619-2018,
with one sector as the data unit. Key1 (K1) encrypts the data and Key2 (K2)
the tweak. The tweak of a sector is T = AES-Enc(K2, LBA), with the LBA as a
16-byte little-endian value (LBA in bytes 0 to 7, zero above). Block j of a
sector is sector bytes 16j to 16j + 15, AES state byte 0 being the first of
them, and its ciphertext is

    C_j = AES-Enc(K1, P_j xor T_j) xor T_j,   T_j = T x alpha^j

where the multiplication by alpha shifts the 128-bit little-endian value
left by one bit and, on a carry out of bit 127, XORs 8'h87 into byte 0.

Metadata is encrypted only if M is 16 or 64 and the encrypt-metadata flag
of the slot is 1. Its M / 16 blocks are then encrypted as blocks S / 16 to
S / 16 + M / 16 - 1 of the sector, continuing the tweak sequence. All other
metadata, including all 8-byte fields, passes in clear.

Zero bytes that complete a sector or replace a hole are encrypted like
received bytes. Plaintext never leaves in place of ciphertext. The
XTS-AES-256 vectors of IEEE Std 1619-2018, Annex B, apply with the data
unit sequence number as the LBA.


=========================================
4  Configuration
=========================================

4.1  Configuration packet
-------------------------

A packet with ``s_data_tuser[74]`` = 1 on its first beat is a configuration
packet. ``s_data_tuser[69:64]`` selects the target slot and
``s_data_tuser[72:70]`` the target format entry. The other bits of
``s_data_tuser`` are ignored. Beat 0 carries the command word of the
following table in ``tdata[31:0]``.

=========  =================  ================================================
Bits       Field              Meaning
=========  =================  ================================================
[0]        Write format       Write the format entry of tuser[72:70]
[1]        Write flags        Write the slot flags of tuser[69:64]
[2]        Write keys         Write the key pair of tuser[69:64] from beats 1
                              to 4
[8]        Format valid       Entry is defined
[9]        Sector size        0 for 512 bytes, 1 for 4,096 bytes
[11:10]    Metadata size      0 for 8, 1 for 16, 2 for 64 bytes, 3 reserved
                              (the entry is written invalid)
[12]       Output layout      0 interleaved, 1 separated
[16]       Slot valid         The slot holds keys
[17]       Encrypt metadata   Encrypt metadata of 16 or 64 bytes (with 8
                              bytes, see section 5)
=========  =================  ================================================

All other bits of beat 0 are reserved, must be written 0 and are ignored.
Bits [2:0] can be combined in one packet.

When bit [2] is set, beats 1 to 4 carry the keys, with key byte 0 in
``tdata[7:0]``, as in the following table. The 512-bit key of IEEE Std 1619
is K1 followed by K2.

=====  ==========================
Beat   Content
=====  ==========================
1      K1 bytes 0 to 15
2      K1 bytes 16 to 31
3      K2 bytes 0 to 15
4      K2 bytes 16 to 31
=====  ==========================

A well-formed configuration packet is exactly 1 beat long without bit [2],
or exactly 5 beats long with bit [2], with ``tkeep`` all ones on all beats.

4.2  Tables
-----------

The format table has 8 entries and the key table 64 slots. Their fields are
given in the following table, with the values after ``rst_n`` and after the
start of memory BIST.

===============  =====================================  ==============
Field            Values                                 After reset
===============  =====================================  ==============
Format valid     0 or 1                                 0
Sector size      512 or 4,096                           \-
Metadata size    8, 16 or 64                            \-
Output layout    interleaved or separated               \-
Slot valid       0 or 1                                 0
Slot encrypt     0 or 1                                 0
K1, K2           256 bits each                          unchanged
===============  =====================================  ==============

``rst_n`` keeps the key memories, so a flags-only packet with bit [16] set
makes a slot usable again with the keys it held. After memory BIST the key
contents are undefined. A slot whose flags are set valid without keys ever
written gives undefined ciphertext.

4.3  Effect and order
---------------------

A well-formed packet writes the format entry if bit [0] is set, the slot
flags from bits [16] and [17] if bit [1] is set, and the keys if bit [2] is
set. A key write clears the valid flag of its slot when the packet starts,
so a slot after a key write is valid only if bit [1] with bit [16] set is in
the same packet or a later one. The format entry and the slot flags are
written at the end of the packet.

A malformed packet writes no format entry and no slot flags. If bit [2] is
set, its slot is left with valid 0 and undefined keys. The command bits are
read as driven, whatever ``tkeep``. Malformed packets produce no output and
no error flag.

Configuration takes effect in stream order. The slice holds a configuration
packet until all earlier sectors have left the cipher, applies it, and only
then starts the next packet. Earlier sectors therefore use the old keys,
flags and formats and later sectors the new ones. A sector keeps the format
it was started with until it has left both output ports.


=========================================
5  Sector results
=========================================

The following table gives the output for a sector whose slot is loaded and
whose format is defined, and for each error case. Several causes can flag
one sector, and a flagged sector with a loaded slot is still encrypted.

==========================  ==================================================
Case                        Output
==========================  ==================================================
Normal                      Ciphertext of section 3, error 0
Partial last sector         Missing bytes taken as zero and encrypted, error 1
Hole in s_data or s_meta    Byte taken as zero and encrypted, its sector error
                            1 (sector N - 1 for a position beyond the last
                            sector)
Short metadata              Missing metadata bytes taken as zero, error 1 on
                            each sector with a missing byte
Surplus metadata            Surplus bytes dropped, error 1 on sector N - 1
Unloaded slot               Each sector of the packet leaves as S + M zero
                            bytes in its output layout, error 1. A separated
                            packet still takes its s_meta packet.
Undefined format            Data packet discarded, and its s_meta packet too if
                            tuser[73] = 1. One m_data beat leaves instead,
                            with tdata 0, tkeep 16'hFFFF, tlast 1 and tuser
                            {1, format, slot, LBA}. No m_meta packet.
Encrypt metadata with       Revision 1: ciphertext of section 3 with the 8
8-byte metadata             bytes of protection information in clear, as in
                            the normal case, error 1. Revision 0: no error
                            from this cause.
Malformed configuration     No output (section 4.3)
==========================  ==================================================

A sector leaves only after its data and metadata have fully arrived, so the
error flag on its first beat is final.

Every case is judged on the format entry and slot flags that the sector's
packet started with (section 4.3), never on the tables' entries when the
sector leaves. An unloaded slot or an undefined format gives the output of
its own row whatever the slot's encrypt flag. An undefined format takes
precedence over an unloaded slot.

Revision 0 is the slice of releases 1.0 and 1.1, and revision 1 that of
release 1.2. They differ only in the row for encrypt metadata with 8-byte
metadata and in the version field of IDCODE (section 7.1), which tells them
apart.


=========================================
6  Requests on one resource
=========================================

The following table gives the outcome wherever two requests can meet on one
address or resource.

==========================  ==================================================
Requests                    Outcome
==========================  ==================================================
Key or flag write           The write waits until all earlier sectors have
                            left the cipher, and no later sector starts
                            before the write. Earlier sectors on the slot use
                            the old values and later ones the new.
Format rewrite              Sectors started before the rewrite, including
                            those waiting in the egress, leave with the old
                            sector size, metadata size and output layout, and
                            m_data_tuser gives the same format index.
Bank read and bank write    Never meet. A staging bank is written only after
                            the cipher has read the last word it needs from
                            it. Not visible at the ports.
Metadata ring writers       Never meet. The admission rules of section 2.6
                            give the ring one writer at a time (s_meta or the
                            interleaved splitter), in sector order.
Memory BIST and traffic     BIST starts only after the inputs have closed and
                            all sectors have left (section 8). No input
                            handshake takes place until run is cleared.
m_data and m_meta           Order free within the lag of section 2.6.
s_data and s_meta           Order free within the lead limits of section 2.6.
TAP access and traffic      Independent, except for the MBIST run bit.
==========================  ==================================================


=========================================
7  TAP
=========================================

7.1  Instructions
-----------------

.. generated by doc/tap_map.py: begin instructions

The TAP follows the state machine of IEEE Std 1149.1 and has no
boundary-scan register. The instruction register is 4 bits long and captures
4'b0001. ``trst_n`` and the Test-Logic-Reset state set it to IDCODE. The
instructions are given in the following table.

==============  =======  ======  ==============================================
Instruction     Code     Length  Data register
==============  =======  ======  ==============================================
IDCODE          4'b0001  32      Device identification
MBIST_CTRL      4'b0010  1       Run bit of the memory BIST
MBIST_STATUS    4'b0011  11      Done and pass bits of the memory BIST
BYPASS          4'b1111  1       One-bit bypass
(other codes)            1       BYPASS for 4'b0000 and 4'b0100 to 4'b1110
==============  =======  ======  ==============================================

The fields of the data registers are given in the following table. IDCODE
reads 32'h1005_F001 in revision 1 and 32'h0005_F001 in revision 0, which
differ only in the version field. Reset values are those after ``trst_n``.

============  =======  ============  ========  ======  ===========================
Register      Bits     Field         Reset     Access  Meaning
============  =======  ============  ========  ======  ===========================
IDCODE        [31:28]  version       4'h1      R       Revision: 4'h1 in revision
                                                       1, 4'h0 in revision 0
                                                       (section 5)
IDCODE        [27:12]  part          16'h005F  R       Part number
IDCODE        [11:1]   manufacturer  11'h000   R       Manufacturer code, a
                                                       placeholder to be assigned
                                                       at integration
IDCODE        [0]      fixed         1'b1      R       Fixed 1 of IEEE Std 1149.1
MBIST_CTRL    [0]      run           1'b0      R/W     1 requests March C-, 0 ends
                                                       a run or cancels the
                                                       request (section 8)
MBIST_STATUS  [0]      done          1'b0      R       March C- has completed
                                                       (section 7.2)
MBIST_STATUS  [10:1]   pass          10'h000   R       Pass bit i of macro i
                                                       (section 7.2)
BYPASS        [0]      bypass        1'b0      R       Captures 0
============  =======  ============  ========  ======  ===========================

Fields of access R are loaded by Capture-DR and left unchanged by Update-DR.
Fields of access R/W are loaded by Capture-DR and written by Update-DR from
the shifted value.

All registers shift LSB first, with ``tdi`` entering the MSB and ``tdo``
taken from bit 0. At each falling edge of ``tck``, ``tdo`` takes bit 0 of
the instruction register in Shift-IR, bit 0 of the selected data register in
Shift-DR, and 0 in all other states. The testbench reads ``tdo`` after the
falling edge.

Update-DR writes run at the rising edge of ``tck`` that leaves Update-DR.
``trst_n`` clears run at once. Through ``tms``, run is cleared and IDCODE is
loaded one edge of ``tck`` after the controller enters Test-Logic-Reset, so
five edges with ``tms`` = 1 need one more edge, with ``tms`` at either
value, before run is sure to be 0. MBIST_STATUS is reset only by ``trst_n``.

.. generated by doc/tap_map.py: end instructions

7.2  MBIST status
-----------------

.. generated by doc/tap_map.py: begin status

Pass bit i is bit i + 1 of MBIST_STATUS and belongs to the macro of the
following table. The names are the instance paths under ``oeiras_xsf`` of
the memory wrappers, and each macro is the instance ``u_macro`` inside its
wrapper. Bit 0 (done) is the first bit shifted out.

===  ====  ============================  ================  =====
i    Bit   Wrapper instance              Macro             Words
===  ====  ============================  ================  =====
0    1     u_data_stage/u_bank0_lo       fakeram_256x64    256
1    2     u_data_stage/u_bank0_hi       fakeram_256x64    256
2    3     u_data_stage/u_bank1_lo       fakeram_256x64    256
3    4     u_data_stage/u_bank1_hi       fakeram_256x64    256
4    5     u_data_stage/u_bank2_lo       fakeram_256x64    256
5    6     u_data_stage/u_bank2_hi       fakeram_256x64    256
6    7     u_meta_stage/u_ram            fakeram7_64x256   64
7    8     u_key_table/u_k1              fakeram7_64x256   64
8    9     u_key_table/u_k2              fakeram7_64x256   64
9    10    u_egress/u_meta_ram           fakeram7_64x256   64
===  ====  ============================  ================  =====

The core clears done and its pass bits when it takes a run request, before
the slice drains, and at ``rst_n``, and keeps them otherwise. The request is
taken at most 4 clk cycles after the edge of ``tck`` that writes run, which
at a ``tck`` period of 20 ns is before the next edge, so a Capture-DR reads
done = 0 from the fifth edge on. No IR scan that selects MBIST_STATUS
reaches Capture-DR that early. From the write of run on, MBIST_STATUS
therefore reads done = 1 only once the requested March C- has completed, and
the first done = 1 carries the pass bits of that run. While done reads 0 the
pass bits are those of an earlier run, or 0 after ``trst_n``, and have no
meaning. If a run had completed before a ``trst_n``, done reads 1 again with
the pass bits of that run from the sixth edge of ``tck`` after ``trst_n``
rises.

.. generated by doc/tap_map.py: end status


=========================================
8  Memory BIST
=========================================

Memory BIST runs March C- with solid backgrounds of 0 and 1 on all ten
macros in parallel at ``clk``. It is started and stopped by the run bit of
MBIST_CTRL, which reaches the core through a two-flop synchronizer.

When the synchronized run rises, the core clears done and the pass bits
(section 7.2), and the slice finishes the data or configuration packet that
it has started, and starts no further packet.
``s_data_tready`` falls after at most two more beats, which wait in the skid
buffer. ``s_meta`` stays open until each started separated packet has
received its ``s_meta`` tlast, and then, once the started packets have been
taken in whole, ``s_meta_tready`` falls too. Until then up to two beats of a
later ``s_meta`` packet can wait in the skid buffer (section 2.6). All
sectors then leave through both output ports, which needs the sink to take
them. When the slice is empty, March C- starts. The start clears the slot
flags, the format table and the staging pointers.

At the end of March C-, pass bit i is set for each macro without a mismatch
and done is set. Pass bits and done hold until the next request or
``rst_n``. Each ``tready`` output stays 0 from its closing until the
synchronized run falls, and then traffic resumes with all slots unloaded and
all formats undefined. Packets whose beats waited in the skid buffers are started then,
under the cleared tables.

.. generated by doc/tap_map.py: begin sequence

Each sequencer runs the elements of the following table, one access a clk
cycle and without a gap between elements. The two sequencers start together,
and the 64-word one waits at its end for the 256-word one, which sets the
length of the run.

=======  ==========  ==========  =========  =========
Element  Order       Operations  256 words  64 words
=======  ==========  ==========  =========  =========
0        ascending   w0          256        64
1        ascending   r0, w1      512        128
2        ascending   r1, w0      512        128
3        descending  r0, w1      512        128
4        descending  r1, w0      512        128
5        ascending   r0          256        64
Total                10 a word   2,560      640
=======  ==========  ==========  =========  =========

The delay from the write of run to the rise of done is given in the
following table for a slice that is empty when run is written. It is counted
in clk cycles from the rising edge of ``tck`` that leaves Update-DR. Traffic
in the slice adds the time to finish its open packets and to empty both
outputs, which depends on the sink.

================  ======  ==================================================
Step              Cycles  Cause
================  ======  ==================================================
Run synchronizer  2       Two clk flops, one cycle more when the first
                          misses the new run
Request           1       The MBIST takes the request and clears done and
                          the pass bits
Inputs closed     3       s_data_tready falls, then s_meta_tready, then the
                          ingress reports that it is empty
Start             1       Clears the tables and loads both sequencers
March C-          2,560   Set by the 256-word sequencer, and the 64-word one
                          waits
End of march      1       Both sequencers idle
Settle            4       The last read is compared RD_LATENCY = 3 cycles
                          after its issue, and its flag is registered once
                          more before the pass bits load
Total             2,572   2,425.4 ns at 943 ps, or 2,573 cycles and 2,426.3
                          ns with the extra synchronizer cycle
================  ======  ==================================================

done reaches MBIST_STATUS through two ``tck`` flops and a third that loads
the pass bits with it. A Capture-DR therefore reads done = 1 from the fourth
rising edge of ``tck`` after done rises, or from the fifth when the first
flop misses it. Counted from the edge of ``tck`` that writes run, done has
risen by 2,426.3 ns. At a ``tck`` period of 20 ns the next edge is edge 122,
so a Capture-DR at edge 126 or later is sure to read done = 1.

A test program runs the sequence of the following table, with ``scan_mode``
and ``scan_en`` at 0, ``rst_n`` high and clk running at 943 ps. Values are
written MSB first and shift LSB first.

====  ======================  =============  =============  ========================
Step  Operation               tdi            tdo            Purpose
====  ======================  =============  =============  ========================
1     trst_n low for 10 ns                                  Reset the TAP, which
      or more, then tms = 1                                 selects IDCODE and
      for 2 tck edges                                       clears run
2     DR scan, 32 bits        32'h0000_0000  32'h1005_F001  Check the IDCODE
3     IR scan, 4 bits         4'b0010        4'b0001        Select MBIST_CTRL
4     DR scan, 1 bit          1'b1           1'b0           Write run, which clears
                                                            done and the pass bits
                                                            and starts March C- when
                                                            the slice is empty
5     IR scan, 4 bits         4'b0011        4'b0001        Select MBIST_STATUS
6     Run-Test/Idle for 126                                 Wait for March C- and
      tck cycles                                            the crossing of done
7     DR scan, 11 bits        11'h000        11'h7FF        Read done and the pass
                                                            bits, again while done
                                                            reads 0. The first done
                                                            = 1 carries this run's
                                                            pass bits, and a pass
                                                            bit of 0 marks a failed
                                                            macro.
8     IR scan, 4 bits         4'b0010        4'b0001        Select MBIST_CTRL
9     DR scan, 1 bit          1'b0           1'b1           Clear run, after which
                                                            traffic resumes
====  ======================  =============  =============  ========================

The wait of step 6 is counted after the IR scan of step 5, so the Capture-DR
of step 7 comes after edge 126 on any path through the controller. A slice
that was empty at step 4 reads done = 1 at the first scan of step 7, and one
that was not reads done = 0 until this run has completed. After step 9 all
slots are unloaded and all formats undefined, and the slice must be
configured again (section 4).

.. generated by doc/tap_map.py: end sequence

Clearing run during March C- aborts it. The tables are left cleared as after
a completed run, with done 0 and all pass bits 0. Clearing run before March
C- has started cancels the request: the tables and the macros are left as
they were, and done and the pass bits stay 0 in the core, as the request
cleared them. MBIST_STATUS then reads done = 0 with the pass bits of the
last completed run, which have no meaning (section 7.2). After March C-,
with or without an abort, the contents of all ten macros are undefined.

A packet whose first beat is transferred close to the write of run can fall
on either side of the BIST. A testbench that needs a fixed outcome keeps
``s_data`` idle from the Update-DR of run until ``s_data_tready`` falls.


=========================================
9  Resets
=========================================

The following table gives what each reset does on its own, its minimum
length, and the behaviour after its release. Edges are rising edges of the
clock named, counted from the change of the reset input.

===============  =============================================================
Reset            Behaviour
===============  =============================================================
rst_n alone      Resets the clk domain synchronously through a two-flop
                 synchronizer. Slot flags, format table, skid buffers,
                 queues, pointers, rings, MBIST sequencers, pass bits and
                 done are cleared. Macro contents are kept. The sectors
                 inside are lost, and an output packet in progress ends
                 without tlast. The TAP keeps its state, IR, run bit and holding
                 register. If run is 1, BIST starts again after the release
                 without any input transfer.
rst_n length     At least 4 clk cycles low, with clk running.
rst_n ports      s_data_tready, s_meta_tready, m_data_tvalid and m_meta_tvalid
                 are 0 from the second clk edge after rst_n falls until the
                 third clk edge after rst_n rises. A source may present
                 tvalid from the first cycle after rst_n rises, and the
                 transfer takes place at the first edge at which tready is 1.
                 Both tready outputs are 1 after the third edge unless run
                 is 1. All slots are then unloaded and all formats
                 undefined.
trst_n alone     Asynchronously resets the TAP controller to Test-Logic-Reset,
                 the IR to IDCODE, the run bit to 0, the status holding
                 register and done synchronizer to 0, with tck running or
                 stopped. The core is affected only through the run bit. A
                 March C- in progress is aborted and a pending request
                 cancelled (section 8).
trst_n length    At least 10 ns low. No tck edge is needed.
trst_n release   Synchronized to tck by two flops. tms must be 1 at the first
                 two tck edges after trst_n rises, and the controller can
                 leave Test-Logic-Reset at the third. tdo is 0 until the first
                 Shift-IR or Shift-DR state.
Both together    Each has the effect, minimum length and release behaviour
                 above, and the order of the releases is free. With run 0
                 after trst_n, no BIST starts.
===============  =============================================================

Neither input stream takes a transfer while the logic behind it is in
reset, and the TAP ignores ``tms`` and ``tdi`` while ``trst_n`` or its release
synchronizer holds it in reset. Section 10 gives both resets in scan mode.


=========================================
10  Scan mode
=========================================

With ``scan_mode`` = 1 and ``scan_en`` = 0 the slice is in the capture
setting of the tester. The clk domain takes its reset straight from
``rst_n``, the TAP reset is held inactive so that the TAP flops stay on the
chains, and each memory wrapper returns its registered write data in place
of the macro output, which keeps unknown values out of capture. Every flop
keeps its function, so the streams and the TAP still operate. With
``scan_en`` = 1 every flop of the netlist takes its scan input, and nothing
else in this document applies.

``scan_mode`` must change only while the slice is empty and ``rst_n`` has
been high for at least three clk edges, and may rise only while
``trst_n`` is high, because a rising ``scan_mode`` releases a TAP reset
that ``trst_n`` still asserts. Entering and leaving scan mode then
changes no state, and traffic resumes with the keys, slot flags and formats
that the slice holds.

The following table gives what the ports do while ``scan_mode`` is 1.

==================  ==========================================================
Port                Behaviour with scan_mode = 1
==================  ==========================================================
rst_n               Resets the clk domain at every clk edge at which it is
                    low, without the synchronizer, and clears what section 9
                    lists. One clk edge low is enough. rst_n is then a clk
                    input, with setup and hold timed against its budget
                    (Oeiras-XSF Integration Notes, section 3.1).
s_data_tready,      0 at every clk edge at which rst_n is low and up to the
s_meta_tready,      second clk edge after rst_n rises, so that no transfer
m_data_tvalid,      takes place while the core is in reset. A source may
m_meta_tvalid       present tvalid from the first cycle after rst_n rises, and
                    the transfer takes place at the first edge at which tready
                    is 1. Both tready outputs are 1 after the second edge
                    unless run is 1. Otherwise as in section 2.
m_data, m_meta      The beat count, tkeep, tlast and m_data_tuser, error flag
                    included, are those of functional use (section 2.7). The
                    payload of a sector on a loaded slot and of every m_meta
                    beat is undefined, because every macro read returns the
                    wrapper's write data. On m_data a sector on an unloaded
                    slot and the beat of an undefined format carry zeros as in
                    section 5.
Configuration       Applied as in section 4. Key writes reach the macros, and
                    keys written in scan mode are used after scan_mode returns
                    to 0.
trst_n              No effect. The controller state, IR, run bit, done
                    synchronizer, holding register and tdo keep their values,
                    a March C- in progress goes on, and the TAP follows tck
                    and tms while trst_n is low. A trst_n that is still low
                    when scan_mode falls resets the TAP at that moment, and
                    its release then follows section 9.
tck, tms, tdi, tdo  As in section 7.
Memory BIST         Runs and sets done as in section 8. Every pass bit reads 0
                    after the run, whatever the macros hold, because the reads
                    see the wrappers' write data in place of the macros.
scan_in, scan_out   Chain inputs and outputs of the netlist, used with
                    scan_en = 1. The RTL leaves scan_in open and ties scan_out
                    to 0.
==================  ==========================================================
