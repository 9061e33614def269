#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xsf_model.py    Reference model of the sector framer
# ----------------------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# AES-256
# ----------------------------------------------------------------------------

def _xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def _make_sbox():
    exp = [0] * 255
    log = [0] * 256
    x = 1
    for i in range(255):
        exp[i] = x
        log[x] = i
        x ^= _xtime(x)

    sbox = [0] * 256
    for a in range(256):
        inverse = exp[(255 - log[a]) % 255] if a else 0
        s = inverse
        for shift in range(1, 5):
            s ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox[a] = s ^ 0x63
    return sbox


SBOX = _make_sbox()


def _make_tables():
    te0 = []
    for a in range(256):
        s = SBOX[a]
        s2 = _xtime(s)
        te0.append((s2 << 24) | (s << 16) | (s << 8) | (s2 ^ s))
    te1 = [((w >> 8) | (w << 24)) & 0xFFFFFFFF for w in te0]
    te2 = [((w >> 16) | (w << 16)) & 0xFFFFFFFF for w in te0]
    te3 = [((w >> 24) | (w << 8)) & 0xFFFFFFFF for w in te0]
    return te0, te1, te2, te3


TE0, TE1, TE2, TE3 = _make_tables()


def _sub_word(w):
    return ((SBOX[w >> 24] << 24) | (SBOX[(w >> 16) & 0xFF] << 16)
            | (SBOX[(w >> 8) & 0xFF] << 8) | SBOX[w & 0xFF])


def aes256_expand(key):
    if len(key) != 32:
        raise ValueError("AES-256 key must be 32 bytes")
    words = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(8)]
    rcon = 1
    for i in range(8, 60):
        temp = words[i - 1]
        if i % 8 == 0:
            temp = ((temp << 8) | (temp >> 24)) & 0xFFFFFFFF
            temp = _sub_word(temp) ^ (rcon << 24)
            rcon = _xtime(rcon)
        elif i % 8 == 4:
            temp = _sub_word(temp)
        words.append(words[i - 8] ^ temp)
    return words


def aes256_encrypt(round_keys, block):
    rk = round_keys
    s0 = int.from_bytes(block[0:4], "big") ^ rk[0]
    s1 = int.from_bytes(block[4:8], "big") ^ rk[1]
    s2 = int.from_bytes(block[8:12], "big") ^ rk[2]
    s3 = int.from_bytes(block[12:16], "big") ^ rk[3]

    # Rounds 1 to 13
    for r in range(1, 14):
        k = 4 * r
        t0 = TE0[s0 >> 24] ^ TE1[(s1 >> 16) & 0xFF] ^ TE2[(s2 >> 8) & 0xFF] ^ TE3[s3 & 0xFF] ^ rk[k]
        t1 = TE0[s1 >> 24] ^ TE1[(s2 >> 16) & 0xFF] ^ TE2[(s3 >> 8) & 0xFF] ^ TE3[s0 & 0xFF] ^ rk[k + 1]
        t2 = TE0[s2 >> 24] ^ TE1[(s3 >> 16) & 0xFF] ^ TE2[(s0 >> 8) & 0xFF] ^ TE3[s1 & 0xFF] ^ rk[k + 2]
        t3 = TE0[s3 >> 24] ^ TE1[(s0 >> 16) & 0xFF] ^ TE2[(s1 >> 8) & 0xFF] ^ TE3[s2 & 0xFF] ^ rk[k + 3]
        s0, s1, s2, s3 = t0, t1, t2, t3

    # Final round
    columns = (s0, s1, s2, s3)
    out = bytearray(16)
    for c in range(4):
        word = ((SBOX[columns[c] >> 24] << 24)
                | (SBOX[(columns[(c + 1) % 4] >> 16) & 0xFF] << 16)
                | (SBOX[(columns[(c + 2) % 4] >> 8) & 0xFF] << 8)
                | SBOX[columns[(c + 3) % 4] & 0xFF]) ^ rk[56 + c]
        out[4 * c:4 * c + 4] = word.to_bytes(4, "big")
    return bytes(out)


# ----------------------------------------------------------------------------
# XTS
# ----------------------------------------------------------------------------

def xts_alpha(tweak):
    tweak <<= 1
    if tweak >> 128:
        tweak ^= (1 << 128) | 0x87
    return tweak


def xts_encrypt(key1, key2, lba, data):
    if len(data) % 16:
        raise ValueError("XTS data unit must be whole blocks")
    return xts_encrypt_expanded(aes256_expand(key1), aes256_expand(key2), lba, data)


def xts_encrypt_expanded(data_keys, tweak_keys, lba, data):
    tweak_in = (lba & ((1 << 64) - 1)).to_bytes(16, "little")
    tweak = int.from_bytes(aes256_encrypt(tweak_keys, tweak_in), "little")

    out = bytearray()
    for offset in range(0, len(data), 16):
        plain = int.from_bytes(data[offset:offset + 16], "little") ^ tweak
        cipher = aes256_encrypt(data_keys, plain.to_bytes(16, "little"))
        cipher = int.from_bytes(cipher, "little") ^ tweak
        out += cipher.to_bytes(16, "little")
        tweak = xts_alpha(tweak)
    return bytes(out)


# ----------------------------------------------------------------------------
# Stream beats and sideband fields
# ----------------------------------------------------------------------------

DATA_WIDTH = 16
META_WIDTH = 8
LBA_MASK = (1 << 64) - 1


@dataclass
class Beat:
    tdata: bytes
    tkeep: int
    tlast: bool = False
    tuser: int = 0


def s_user(lba=0, slot=0, fmt=0, separated=False, config=False):
    return ((lba & LBA_MASK) | (slot & 0x3F) << 64 | (fmt & 0x7) << 70
            | int(separated) << 73 | int(config) << 74)


def m_user(lba, slot, fmt, error):
    return (lba & LBA_MASK) | (slot & 0x3F) << 64 | (fmt & 0x7) << 70 | int(error) << 73


def m_user_fields(value):
    return {
        "lba": value & LBA_MASK,
        "slot": value >> 64 & 0x3F,
        "fmt": value >> 70 & 0x7,
        "error": bool(value >> 73 & 1),
    }


def pack_beats(stream, width, keep=None):
    if not stream:
        return [Beat(bytes(width), 0, True)]
    beats = []
    for offset in range(0, len(stream), width):
        chunk = bytes(stream[offset:offset + width])
        beats.append(Beat(chunk.ljust(width, b"\0"), (1 << len(chunk)) - 1))
    if keep is not None:
        for index, mask in keep.items():
            beats[index].tkeep = mask
    beats[-1].tlast = True
    return beats


def data_packet(payload, tuser, keep=None):
    beats = pack_beats(payload, DATA_WIDTH, keep)
    beats[0].tuser = tuser
    return beats


def meta_packet(payload, keep=None):
    return pack_beats(payload, META_WIDTH, keep)


# ----------------------------------------------------------------------------
# Configuration packets
# ----------------------------------------------------------------------------

SECTOR_SIZES = (512, 4096)
META_SIZES = (8, 16, 64)


def config_command(entry=None, flags=None, keys=False):
    # A metadata size other than 8, 16 or 64 writes the reserved code 3.
    command = 0
    if entry is not None:
        valid, sector_size, meta_size, out_separated = entry
        meta_code = META_SIZES.index(meta_size) if meta_size in META_SIZES else 3
        command |= 1 | int(valid) << 8 | int(sector_size == 4096) << 9
        command |= meta_code << 10 | int(out_separated) << 12
    if flags is not None:
        command |= 2 | int(flags[0]) << 16 | int(flags[1]) << 17
    if keys:
        command |= 4
    return command


def config_packet(slot=0, fmt=0, entry=None, flags=None, keys=None):
    command = config_command(entry, flags, keys is not None)
    stream = command.to_bytes(16, "little")
    if keys is not None:
        stream += bytes(keys[0]) + bytes(keys[1])
    return data_packet(stream, s_user(slot=slot, fmt=fmt, config=True))


# ----------------------------------------------------------------------------
# Framer state
# ----------------------------------------------------------------------------

@dataclass
class Format:
    valid: bool = False
    sector_size: int = 512
    meta_size: int = 8
    out_separated: bool = False


@dataclass
class Slot:
    valid: bool = False
    encrypt_meta: bool = False
    key1: bytes = None
    key2: bytes = None
    round_keys: tuple = None


def _gather(packet, width):
    full = (1 << width) - 1
    stream = bytearray()
    holes = []
    last = len(packet) - 1
    for index, beat in enumerate(packet):
        keep = beat.tkeep & full
        count = width if index < last else keep.bit_length()
        for i in range(count):
            if keep >> i & 1:
                stream.append(beat.tdata[i])
            else:
                stream.append(0)
                holes.append(index * width + i)

        # An empty last beat counts as a hole just past the kept bytes.
        if index == last and keep == 0:
            holes.append(index * width)
    return stream, holes


class Framer:

    # Revision 1 (release 1.2) flags encrypt metadata with 8-byte metadata
    def __init__(self, revision=0):
        self.revision = revision
        self.formats = [Format() for _ in range(8)]
        self.slots = [Slot() for _ in range(64)]

    # Resets
    def reset(self):
        for entry in self.formats:
            entry.valid = False
        for slot in self.slots:
            slot.valid = False
            slot.encrypt_meta = False

    def mbist(self):
        # March C- overwrites the key macros, so every key is unknown afterwards.
        self.reset()
        for slot in self.slots:
            slot.key1 = slot.key2 = slot.round_keys = None

    # Configuration
    def configure(self, packet):
        user = packet[0].tuser
        slot = self.slots[user >> 64 & 0x3F]
        entry = self.formats[user >> 70 & 0x7]
        command = int.from_bytes(packet[0].tdata[:DATA_WIDTH], "little")
        key_write = bool(command & 4)

        if key_write:
            slot.valid = False

        well_formed = (len(packet) == (5 if key_write else 1)
                       and all(beat.tkeep & 0xFFFF == 0xFFFF for beat in packet))
        if not well_formed:
            # Key words of a broken packet may have reached the macro, so the model forgets the old key.
            if key_write:
                slot.key1 = slot.key2 = slot.round_keys = None
            return

        if command & 1:
            meta_code = command >> 10 & 3
            entry.valid = bool(command >> 8 & 1) and meta_code != 3
            entry.sector_size = 4096 if command >> 9 & 1 else 512
            entry.meta_size = META_SIZES[meta_code] if meta_code != 3 else 0
            entry.out_separated = bool(command >> 12 & 1)

        if key_write:
            slot.key1 = packet[1].tdata + packet[2].tdata
            slot.key2 = packet[3].tdata + packet[4].tdata
            slot.round_keys = (aes256_expand(slot.key1), aes256_expand(slot.key2))

        if command & 2:
            slot.valid = bool(command >> 16 & 1)
            slot.encrypt_meta = bool(command >> 17 & 1)

    # Data packets
    def frame(self, packet, meta=None):
        user = packet[0].tuser
        lba = user & LBA_MASK
        slot_index = user >> 64 & 0x3F
        fmt_index = user >> 70 & 0x7
        separated = bool(user >> 73 & 1)
        entry = self.formats[fmt_index]
        slot = self.slots[slot_index]

        if separated and meta is None:
            raise ModelError("separated data packet without an s_meta packet")

        if not entry.valid:
            beat = Beat(bytes(DATA_WIDTH), 0xFFFF, True, m_user(lba, slot_index, fmt_index, True))
            return [beat], None

        size = entry.sector_size
        meta_size = entry.meta_size
        unit = size if separated else size + meta_size

        # Sector count and data errors
        stream, holes = _gather(packet, DATA_WIDTH)
        count = max(1, -(-len(stream) // unit))
        errors = [len(stream) < (j + 1) * unit for j in range(count)]
        for position in holes:
            errors[min(position // unit, count - 1)] = True

        stream += bytes(count * unit - len(stream))
        data = [stream[j * unit:j * unit + size] for j in range(count)]
        metadata = [stream[j * unit + size:(j + 1) * unit] for j in range(count)]

        # Separated metadata
        if separated:
            meta_stream, meta_holes = _gather(meta, META_WIDTH)
            for j in range(count):
                if len(meta_stream) < (j + 1) * meta_size:
                    errors[j] = True
            if len(meta_stream) > count * meta_size:
                errors[-1] = True
            for position in meta_holes:
                errors[min(position // meta_size, count - 1)] = True
            meta_stream += bytes(max(0, count * meta_size - len(meta_stream)))
            metadata = [meta_stream[j * meta_size:(j + 1) * meta_size] for j in range(count)]

        # Cipher
        if slot.valid and slot.round_keys is None:
            raise ModelError(f"slot {slot_index} is valid but its key is unknown")
        encrypt_meta = slot.encrypt_meta and meta_size >= 16
        if self.revision >= 1 and slot.encrypt_meta and meta_size == 8:
            errors = [True] * count
        for j in range(count):
            if not slot.valid:
                data[j] = bytes(size)
                metadata[j] = bytes(meta_size)
                errors[j] = True
            elif encrypt_meta:
                sector = xts_encrypt_expanded(*slot.round_keys, lba + j, bytes(data[j] + metadata[j]))
                data[j] = sector[:size]
                metadata[j] = sector[size:]
            else:
                data[j] = xts_encrypt_expanded(*slot.round_keys, lba + j, bytes(data[j]))

        # Output framing
        users = [m_user(lba + j, slot_index, fmt_index, errors[j]) for j in range(count)]
        if entry.out_separated:
            out_unit = size
            out_stream = b"".join(bytes(d) for d in data)
            meta_out = meta_packet(b"".join(bytes(m) for m in metadata))
        else:
            out_unit = size + meta_size
            out_stream = b"".join(bytes(d) + bytes(m) for d, m in zip(data, metadata))
            meta_out = None
        data_out = pack_beats(out_stream, DATA_WIDTH)
        for j in range(count):
            data_out[j * out_unit // DATA_WIDTH].tuser = users[j]
        return data_out, meta_out

    def packet(self, packet, meta=None):
        if packet[0].tuser >> 74 & 1:
            self.configure(packet)
            return None, None
        return self.frame(packet, meta)


# ----------------------------------------------------------------------------
# Case runs
# ----------------------------------------------------------------------------

def run(items, framer=None):
    framer = framer or Framer()
    out = []
    unused = 0
    segments = [[]]
    for item in items:
        if item[0] in ("r", "b"):
            segments.append(item)
            segments.append([])
        else:
            segments[-1].append(item)

    for segment in segments:
        if isinstance(segment, tuple):
            (framer.reset if segment[0] == "r" else framer.mbist)()
            out.append((segment[0].upper(),))
            continue

        # s_meta packets pair only with separated data packets of the same segment.
        metas = [packet for kind, packet in segment if kind == "m"]
        taken = 0
        for kind, packet in segment:
            if kind != "d":
                continue
            user = packet[0].tuser
            meta = None
            if not user >> 74 & 1 and user >> 73 & 1:
                if taken == len(metas):
                    raise ModelError("no s_meta packet left for a separated data packet")
                meta = metas[taken]
                taken += 1
            data_out, meta_out = framer.packet(packet, meta)
            if data_out is not None:
                out.append(("D", data_out))
            if meta_out is not None:
                out.append(("M", meta_out))
        unused += len(metas) - taken
    return out, unused


# ----------------------------------------------------------------------------
# Cipher schedule
# ----------------------------------------------------------------------------

# A round takes two cycles and a batch of 2E blocks runs 14 rounds. The
# loader leaves at most four idle cycles after a sector's tweak batch.
BATCH_CYCLES = 28
LOADER_IDLE = 4
LIMIT_AT_THREE = 1340


def sector_blocks(sector_size, meta_size, encrypt_meta):
    blocks = sector_size // 16
    if encrypt_meta and meta_size % 16 == 0:
        blocks += meta_size // 16
    return blocks


def sector_cycle_bound(engines, sector_size=4096, meta_size=64, encrypt_meta=True):
    blocks = sector_blocks(sector_size, meta_size, encrypt_meta)
    batches = -(-blocks // (2 * engines))
    return BATCH_CYCLES * (1 + batches) + LOADER_IDLE


def sector_cycle_limit(engines):
    return LIMIT_AT_THREE * 3 // engines


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def _hex(value, digits):
    return format(value, f"0{digits}x")


def format_beat(tag, beat):
    width = len(beat.tdata)
    line = (f"{tag} {_hex(int.from_bytes(beat.tdata, 'little'), 2 * width)}"
            f" {_hex(beat.tkeep, width // 4)} {int(beat.tlast)}")
    if width == DATA_WIDTH:
        line += f" {_hex(beat.tuser, 19)}"
    return line


def format_items(items):
    lines = []
    for item in items:
        if len(item) == 1:
            lines.append(item[0])
        else:
            lines.extend(format_beat(item[0], beat) for beat in item[1])
    return "\n".join(lines) + "\n"


def parse_items(text):
    items = []
    pending = {"d": [], "m": []}
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        tag = line[0].lower()
        if tag in ("r", "b"):
            if pending["d"] or pending["m"]:
                raise ModelError(f"line {number}: event inside a packet")
            items.append((tag,))
            continue
        if tag not in ("d", "m"):
            raise ModelError(f"line {number}: unknown tag {line[0]}")
        width = DATA_WIDTH if tag == "d" else META_WIDTH
        tuser = int(line[4], 16) if tag == "d" and len(line) > 4 else 0
        beat = Beat(int(line[1], 16).to_bytes(width, "little"), int(line[2], 16),
                    line[3] == "1", tuser)
        pending[tag].append(beat)
        if beat.tlast:
            items.append((tag, pending[tag]))
            pending[tag] = []
    if pending["d"] or pending["m"]:
        raise ModelError("file ends inside a packet")
    return items


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected output of a framer case")
    parser.add_argument("case", nargs="?", help="stimulus vector file")
    parser.add_argument("-o", "--output", help="expected vector file (default standard output)")
    parser.add_argument("--schedule", type=int, metavar="ENGINES",
                        help="print the cycle bound of each sector kind at this engine count")
    args = parser.parse_args(argv)

    if args.schedule:
        print("sector  metadata        blocks  bound  limit")
        for size, meta, encrypt in ((512, 8, False), (512, 64, True), (4096, 16, True), (4096, 64, True)):
            kind = f"{meta}, {'encrypted' if encrypt else 'clear'}"
            print(f"{size:<6}  {kind:<14}  {sector_blocks(size, meta, encrypt):>6}  "
                  f"{sector_cycle_bound(args.schedule, size, meta, encrypt):>5}  "
                  f"{sector_cycle_limit(args.schedule):>5}")
        return 0
    if not args.case:
        parser.error("a case file or --schedule is needed")

    with open(args.case) as handle:
        items = parse_items(handle.read())
    out, unused = run(items)
    if unused:
        print(f"{args.case}: {unused} s_meta packet(s) not taken", file=sys.stderr)

    text = format_items(out)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
