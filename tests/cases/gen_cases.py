#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py    Stimulus vector files for the framer
# ----------------------------------------------------------------------------

import itertools
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import xsf_model as xm  # noqa: E402


class Case:

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.items = []

    def keys(self):
        while True:
            key1 = self.rng.randbytes(32)
            key2 = self.rng.randbytes(32)
            if key1 != key2:
                return key1, key2

    def config(self, **fields):
        self.items.append(("d", xm.config_packet(**fields)))

    def slot(self, slot, encrypt_meta=False):
        self.config(slot=slot, flags=(True, encrypt_meta), keys=self.keys())

    def format(self, fmt, size, meta_size, out_separated):
        self.config(fmt=fmt, entry=(True, size, meta_size, out_separated))

    def packet(self, lba, slot, fmt, payload, separated=False, keep=None):
        self.items.append(("d", xm.data_packet(payload, xm.s_user(lba, slot, fmt, separated), keep)))

    def meta(self, payload, keep=None):
        self.items.append(("m", xm.meta_packet(payload, keep)))

    def event(self, tag):
        self.items.append((tag,))

    def write(self, folder, name, title):
        with open(os.path.join(folder, name), "w") as handle:
            rule = "# " + "-" * 76 + "\n"
            handle.write(f"{rule}# {name:<15} {title}\n{rule}")
            handle.write(xm.format_items(self.items))


# ----------------------------------------------------------------------------
# Formats and layouts
# ----------------------------------------------------------------------------

def formats_case():
    case = Case(101)
    case.slot(0, False)
    case.slot(1, True)
    lba = 0x1000
    combinations = itertools.product((512, 4096), (8, 16, 64), (False, True), (False, True), (False, True))
    for index, (size, meta_size, in_separated, out_separated, encrypt_meta) in enumerate(combinations):
        if meta_size == 8 and encrypt_meta:
            continue
        fmt = index % 8
        count = 2 if size == 512 else 1
        case.format(fmt, size, meta_size, out_separated)
        data = case.rng.randbytes(count * size)
        meta = case.rng.randbytes(count * meta_size)
        if in_separated:
            case.packet(lba, int(encrypt_meta), fmt, data, True)
            case.meta(meta)
        else:
            units = b"".join(data[j * size:(j + 1) * size] + meta[j * meta_size:(j + 1) * meta_size]
                             for j in range(count))
            case.packet(lba, int(encrypt_meta), fmt, units)
        lba += count
    case.packet(xm.LBA_MASK, 1, fmt, case.rng.randbytes(2 * (4096 + 64)))
    return case


# ----------------------------------------------------------------------------
# Error cases
# ----------------------------------------------------------------------------

def errors_case():
    case = Case(102)
    case.slot(3, True)
    case.format(0, 512, 8, False)
    case.format(1, 512, 64, True)
    case.format(2, 4096, 16, False)
    rng = case.rng

    # Partial, long and empty data packets
    case.packet(10, 3, 0, rng.randbytes(520 + 100))
    case.packet(20, 3, 2, rng.randbytes(4112 + 1))
    case.packet(30, 3, 0, b"")
    case.packet(40, 3, 1, rng.randbytes(300), True)
    case.meta(rng.randbytes(64))

    # Holes
    case.packet(50, 3, 0, rng.randbytes(3 * 520), keep={40: 0xFFEF})
    case.packet(60, 3, 0, rng.randbytes(2 * 520), keep={64: 0xFBFF})
    case.packet(70, 3, 0, rng.randbytes(2 * 520) + bytes(16), keep={65: 0})
    case.packet(80, 3, 1, rng.randbytes(1024), True, keep={0: 0x0000})
    case.meta(rng.randbytes(128), keep={3: 0x7F})

    # Short, missing and surplus s_meta
    case.packet(90, 3, 1, rng.randbytes(1024), True)
    case.meta(rng.randbytes(100))
    case.packet(100, 3, 1, rng.randbytes(1024), True)
    case.meta(b"")
    case.packet(110, 3, 1, rng.randbytes(1024), True)
    case.meta(rng.randbytes(128 + 24))

    # Unloaded slot and undefined format
    case.packet(120, 9, 0, rng.randbytes(1040))
    case.packet(130, 9, 1, rng.randbytes(1024), True)
    case.meta(rng.randbytes(128))
    case.packet(140, 3, 5, rng.randbytes(1040))
    case.packet(150, 3, 6, rng.randbytes(1024), True)
    case.meta(rng.randbytes(128))
    case.packet(160, 3, 1, rng.randbytes(1024), True)
    case.meta(rng.randbytes(128))
    return case


# ----------------------------------------------------------------------------
# Configuration order and events
# ----------------------------------------------------------------------------

def config_case():
    case = Case(103)
    rng = case.rng
    case.slot(5, True)
    case.format(4, 512, 16, False)

    # Rekey and reformat between packets
    case.packet(1, 5, 4, rng.randbytes(2 * 528))
    case.slot(5, False)
    case.format(4, 4096, 64, True)
    case.packet(2, 5, 4, rng.randbytes(4096), True)
    case.meta(rng.randbytes(64))
    case.format(4, 512, 16, False)

    # Key write alone leaves the slot unloaded
    case.config(slot=5, keys=case.keys())
    case.packet(3, 5, 4, rng.randbytes(528))
    case.config(slot=5, flags=(True, True))
    case.packet(4, 5, 4, rng.randbytes(528))

    # Malformed packets
    bad_format = xm.config_packet(fmt=4, entry=(True, 4096, 8, True))
    bad_format[0].tkeep = 0xFFFE
    case.items.append(("d", bad_format))
    too_long = xm.config_packet(fmt=4, entry=(True, 4096, 8, True)) + [xm.Beat(bytes(16), 0xFFFF, True)]
    too_long[0].tlast = False
    case.items.append(("d", too_long))
    case.packet(5, 5, 4, rng.randbytes(528))
    case.slot(6, False)
    short_key = xm.config_packet(slot=6, flags=(True, False), keys=case.keys())[:4]
    short_key[-1].tlast = True
    case.items.append(("d", short_key))
    case.packet(6, 6, 4, rng.randbytes(528))
    case.config(fmt=7, entry=(True, 512, 3, False))
    case.packet(7, 5, 7, rng.randbytes(520))

    # rst_n keeps the keys, a flags write brings the slot back
    case.event("r")
    case.packet(8, 5, 4, rng.randbytes(528))
    case.format(4, 512, 16, False)
    case.packet(9, 5, 4, rng.randbytes(528))
    case.config(slot=5, flags=(True, True))
    case.packet(10, 5, 4, rng.randbytes(528))

    # MBIST clears the tables and the keys
    case.event("b")
    case.format(4, 512, 16, True)
    case.packet(11, 5, 4, rng.randbytes(512), True)
    case.meta(rng.randbytes(16))
    case.slot(5, True)
    case.packet(12, 5, 4, rng.randbytes(512), True)
    case.meta(rng.randbytes(16))
    return case


# ----------------------------------------------------------------------------
# Random traffic
# ----------------------------------------------------------------------------

def random_case():
    case = Case(104)
    rng = case.rng
    shapes = {}

    def reformat(fmt):
        shapes[fmt] = (rng.choice(xm.SECTOR_SIZES), rng.choice(xm.META_SIZES))
        case.format(fmt, *shapes[fmt], rng.random() < 0.5)

    for slot in range(4):
        case.slot(slot, rng.random() < 0.5)
    for fmt in range(7):
        reformat(fmt)

    # Format 7 and slot 4 stay undefined and unloaded.
    lba = rng.getrandbits(40)
    for _ in range(40):
        choice = rng.random()
        if choice < 0.05:
            case.slot(rng.randrange(4), rng.random() < 0.5)
            continue
        if choice < 0.1:
            reformat(rng.randrange(7))
            continue

        fmt = rng.randrange(8)
        slot = rng.randrange(5)
        size, meta_size = shapes.get(fmt, (512, 8))
        separated = rng.random() < 0.5
        count = rng.choice((1, 1, 2, 3)) if size == 512 else 1
        length = count * (size if separated else size + meta_size)
        if rng.random() < 0.15:
            length += rng.choice((-1, 1)) * rng.randrange(1, 200)
        keep = None
        if rng.random() < 0.1:
            keep = {rng.randrange(length // 16 - 1): 0xFFFF ^ (1 << rng.randrange(16))}
        case.packet(lba, slot, fmt, rng.randbytes(length), separated, keep)

        if separated:
            meta_length = count * meta_size
            if rng.random() < 0.1:
                meta_length += rng.choice((-8, 8))
            case.meta(rng.randbytes(meta_length))
        lba += count
    return case


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

CASES = [
    ("formats.stim", "Every sector size, metadata size and layout pair", formats_case),
    ("errors.stim", "Partial sectors, holes, metadata length, slot and format errors", errors_case),
    ("config.stim", "Configuration order, malformed packets, rst_n and MBIST", config_case),
    ("random.stim", "Random mix of formats, layouts and lengths", random_case),
]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else HERE
    os.makedirs(folder, exist_ok=True)
    for name, title, build in CASES:
        build().write(folder, name, title)


if __name__ == "__main__":
    main()
