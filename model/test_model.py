#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py    Checks of the framer reference model
# ----------------------------------------------------------------------------

import itertools
import os
import random
import subprocess
import sys
import tempfile
import unittest

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import xsf_model as xm  # noqa: E402


# ----------------------------------------------------------------------------
# Reference cipher and checkers
# ----------------------------------------------------------------------------

def library_xts(key1, key2, lba, data):
    mode = modes.XTS((lba & xm.LBA_MASK).to_bytes(16, "little"))
    encryptor = Cipher(algorithms.AES(key1 + key2), mode).encryptor()
    return encryptor.update(data) + encryptor.finalize()


def library_ecb(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def key_pair(rng):
    while True:
        key1 = rng.randbytes(32)
        key2 = rng.randbytes(32)
        if key1 != key2:
            return key1, key2


def expected_sector(key1, key2, lba, data, meta, encrypt_meta):
    if encrypt_meta and len(meta) >= 16:
        sector = library_xts(key1, key2, lba, data + meta)
        return sector[:len(data)], sector[len(data):]
    return library_xts(key1, key2, lba, data), meta


def load_slot(framer, slot, key1, key2, encrypt_meta=False):
    framer.configure(xm.config_packet(slot=slot, flags=(True, encrypt_meta), keys=(key1, key2)))


def load_format(framer, fmt, size, meta_size, out_separated):
    framer.configure(xm.config_packet(fmt=fmt, entry=(True, size, meta_size, out_separated)))


class FramingCase(unittest.TestCase):

    def unpack(self, beats, width):
        full = (1 << width) - 1
        stream = b""
        for index, beat in enumerate(beats):
            last = index == len(beats) - 1
            self.assertEqual(beat.tlast, last, f"tlast on beat {index}")
            if not last:
                self.assertEqual(beat.tkeep, full, f"tkeep on beat {index}")
                stream += beat.tdata
            else:
                self.assertIn(beat.tkeep, [(1 << n) - 1 for n in range(1, width + 1)])
                stream += beat.tdata[:beat.tkeep.bit_length()]
        return stream

    def check_output(self, data_out, meta_out, sectors, out_separated):
        if out_separated:
            unit = len(sectors[0][0])
            expected = b"".join(data for data, _, _ in sectors)
        else:
            unit = len(sectors[0][0]) + len(sectors[0][1])
            expected = b"".join(data + meta for data, meta, _ in sectors)
        self.assertEqual(self.unpack(data_out, 16), expected)
        self.assertEqual(len(data_out), -(-len(expected) // 16))

        starts = {j * unit // 16: user for j, (_, _, user) in enumerate(sectors)}
        for index, beat in enumerate(data_out):
            self.assertEqual(beat.tuser, starts.get(index, 0), f"tuser on beat {index}")

        if out_separated:
            self.assertIsNotNone(meta_out)
            meta_expected = b"".join(meta for _, meta, _ in sectors)
            self.assertEqual(self.unpack(meta_out, 8), meta_expected)
            self.assertTrue(all(beat.tkeep == 0xFF for beat in meta_out))
        else:
            self.assertIsNone(meta_out)


# ----------------------------------------------------------------------------
# AES-256 and XTS
# ----------------------------------------------------------------------------

class TestCipher(unittest.TestCase):

    def test_fips197_aes256(self):
        # FIPS 197, Appendix C.3
        key = bytes(range(32))
        plain = bytes.fromhex("00112233445566778899aabbccddeeff")
        cipher = xm.aes256_encrypt(xm.aes256_expand(key), plain)
        self.assertEqual(cipher.hex(), "8ea2b7ca516745bfeafc49904b496089")

    def test_aes256_random_blocks(self):
        rng = random.Random(11)
        for _ in range(200):
            key = rng.randbytes(32)
            block = rng.randbytes(16)
            self.assertEqual(xm.aes256_encrypt(xm.aes256_expand(key), block), library_ecb(key, block))

    def test_alpha_carry(self):
        self.assertEqual(xm.xts_alpha(1 << 127), 0x87)
        self.assertEqual(xm.xts_alpha((1 << 127) | 1), 0x85)
        self.assertEqual(xm.xts_alpha(0x40), 0x80)

    def test_ieee1619_vectors(self):
        # IEEE Std 1619-2018, Cryptographic Protection of Data on Block-Oriented Storage Devices,
        # Annex B, XTS-AES-256 vectors 10 and 11 (first 32 and last 16 ciphertext bytes)
        key1 = bytes.fromhex("27182818284590452353602874713526" "62497757247093699959574966967627")
        key2 = bytes.fromhex("31415926535897932384626433832795" "02884197169399375105820974944592")
        plain = bytes(range(256)) * 2
        vectors = [
            (0xFF,
             "1c3b3a102f770386e4836c99e370cf9b" "ea00803f5e482357a4ae12d414a3e63b",
             "c4f36ffda9fcea70b9c6e693e148c151"),
            (0xFFFF,
             "77a31251618a15e6b92d1d66dffe7b50" "b50bad552305ba0217a610688eff7e11",
             "a4f9e27b42af8100cb9d59cef9645803"),
        ]
        for sequence, head, tail in vectors:
            with self.subTest(sequence=hex(sequence)):
                cipher = xm.xts_encrypt(key1, key2, sequence, plain)
                self.assertEqual(cipher[:32].hex(), head)
                self.assertEqual(cipher[-16:].hex(), tail)
                self.assertEqual(cipher, library_xts(key1, key2, sequence, plain))

    def test_xts_random_sectors(self):
        rng = random.Random(12)
        lbas = [0, 1, 0xFF, (1 << 32) + 5, xm.LBA_MASK]
        for size, meta_size in itertools.product((512, 4096), (0, 16, 64)):
            for trial in range(3):
                key1, key2 = key_pair(rng)
                lba = lbas[trial] if trial < 2 else rng.choice(lbas + [rng.getrandbits(64)])
                sector = rng.randbytes(size + meta_size)
                with self.subTest(size=size, meta=meta_size, lba=lba):
                    cipher = xm.xts_encrypt(key1, key2, lba, sector)
                    self.assertEqual(cipher, library_xts(key1, key2, lba, sector))

                    # Metadata continues the tweak sequence of the data.
                    data_only = xm.xts_encrypt(key1, key2, lba, sector[:size])
                    self.assertEqual(cipher[:size], data_only)


# ----------------------------------------------------------------------------
# Formats and layouts
# ----------------------------------------------------------------------------

class TestFormats(FramingCase):

    def test_every_format_and_layout(self):
        rng = random.Random(21)
        combinations = itertools.product((512, 4096), (8, 16, 64), (False, True), (False, True), (False, True))
        for size, meta_size, in_separated, out_separated, encrypt_meta in combinations:
            with self.subTest(size=size, meta=meta_size, in_sep=in_separated,
                              out_sep=out_separated, encrypt=encrypt_meta):
                framer = xm.Framer()
                key1, key2 = key_pair(rng)
                slot = rng.randrange(64)
                fmt = rng.randrange(8)
                lba = rng.getrandbits(64)
                load_slot(framer, slot, key1, key2, encrypt_meta)
                load_format(framer, fmt, size, meta_size, out_separated)

                count = 3 if size == 512 else 2
                plain = [(rng.randbytes(size), rng.randbytes(meta_size)) for _ in range(count)]
                user = xm.s_user(lba, slot, fmt, in_separated)
                if in_separated:
                    packet = xm.data_packet(b"".join(d for d, _ in plain), user)
                    meta = xm.meta_packet(b"".join(m for _, m in plain))
                else:
                    packet = xm.data_packet(b"".join(d + m for d, m in plain), user)
                    meta = None
                data_out, meta_out = framer.frame(packet, meta)

                sectors = []
                for j, (data, meta_bytes) in enumerate(plain):
                    cipher, meta_cipher = expected_sector(key1, key2, lba + j, data, meta_bytes, encrypt_meta)
                    sectors.append((cipher, meta_cipher, xm.m_user(lba + j, slot, fmt, False)))
                self.check_output(data_out, meta_out, sectors, out_separated)

    def test_interleaved_beat_positions(self):
        framer = xm.Framer()
        load_slot(framer, 5, bytes(32), bytes([1]) * 32)
        load_format(framer, 3, 512, 8, False)
        packet = xm.data_packet(bytes(range(256)) * 6 + bytes(24), xm.s_user(100, 5, 3))
        data_out, meta_out = framer.frame(packet)

        self.assertIsNone(meta_out)
        self.assertEqual(len(data_out), 98)
        self.assertEqual(data_out[-1].tkeep, 0x00FF)
        starts = [index for index, beat in enumerate(data_out) if beat.tuser]
        self.assertEqual(starts, [0, 32, 65])
        self.assertEqual(data_out[32].tuser, xm.m_user(101, 5, 3, False))

        # Clear 8-byte metadata sits in the second half of beat 32.
        self.assertEqual(data_out[32].tdata[:8], bytes(range(0, 8)))
        self.assertEqual(data_out[65].tuser, (1 << 70) * 3 | (5 << 64) | 102)

    def test_lba_wraps(self):
        rng = random.Random(22)
        framer = xm.Framer()
        key1, key2 = key_pair(rng)
        load_slot(framer, 0, key1, key2)
        load_format(framer, 0, 512, 8, True)
        plain = rng.randbytes(1024)
        packet = xm.data_packet(plain, xm.s_user(xm.LBA_MASK, 0, 0, True))
        meta = xm.meta_packet(bytes(16))
        data_out, meta_out = framer.frame(packet, meta)
        sectors = [
            (library_xts(key1, key2, xm.LBA_MASK, plain[:512]), bytes(8), xm.m_user(xm.LBA_MASK, 0, 0, False)),
            (library_xts(key1, key2, 0, plain[512:]), bytes(8), xm.m_user(0, 0, 0, False)),
        ]
        self.check_output(data_out, meta_out, sectors, True)


# ----------------------------------------------------------------------------
# Error cases
# ----------------------------------------------------------------------------

class TestErrors(FramingCase):

    def setUp(self):
        self.rng = random.Random(31)
        self.framer = xm.Framer()
        self.key1, self.key2 = key_pair(self.rng)
        load_slot(self.framer, 2, self.key1, self.key2, True)
        load_format(self.framer, 1, 512, 16, False)
        load_format(self.framer, 2, 512, 64, True)
        load_format(self.framer, 3, 4096, 8, False)

    def expected(self, lba, units, size, errors, encrypt_meta=True):
        sectors = []
        for j, unit in enumerate(units):
            cipher, meta = expected_sector(self.key1, self.key2, lba + j, unit[:size], unit[size:], encrypt_meta)
            sectors.append((cipher, meta, xm.m_user(lba + j, 2, self.fmt, errors[j])))
        return sectors

    def test_partial_last_sector(self):
        self.fmt = 1
        plain = self.rng.randbytes(528 + 100)
        data_out, meta_out = self.framer.frame(xm.data_packet(plain, xm.s_user(40, 2, 1)))
        units = [plain[:528], plain[528:] + bytes(428)]
        self.check_output(data_out, meta_out, self.expected(40, units, 512, [False, True]), False)

    def test_one_byte_over(self):
        self.fmt = 3
        plain = self.rng.randbytes(4104 + 1)
        data_out, meta_out = self.framer.frame(xm.data_packet(plain, xm.s_user(7, 2, 3)))
        units = [plain[:4104], plain[4104:] + bytes(4103)]
        self.check_output(data_out, meta_out, self.expected(7, units, 4096, [False, True], False), False)

    def test_empty_packet(self):
        self.fmt = 1
        packet = xm.data_packet(b"", xm.s_user(9, 2, 1))
        self.assertEqual(packet[0].tkeep, 0)
        data_out, meta_out = self.framer.frame(packet)
        self.check_output(data_out, meta_out, self.expected(9, [bytes(528)], 512, [True]), False)

    def test_hole_in_middle_beat(self):
        self.fmt = 1
        plain = bytearray(self.rng.randbytes(3 * 528))
        packet = xm.data_packet(plain, xm.s_user(0, 2, 1), keep={40: 0xFFEF})
        plain[40 * 16 + 4] = 0
        data_out, meta_out = self.framer.frame(packet)
        units = [bytes(plain[j * 528:(j + 1) * 528]) for j in range(3)]
        self.check_output(data_out, meta_out, self.expected(0, units, 512, [False, True, False]), False)

    def test_non_contiguous_last_beat(self):
        self.fmt = 1
        plain = bytearray(self.rng.randbytes(2 * 528))
        packet = xm.data_packet(plain, xm.s_user(0, 2, 1), keep={65: 0xFBFF})
        plain[65 * 16 + 10] = 0
        data_out, meta_out = self.framer.frame(packet)
        units = [bytes(plain[:528]), bytes(plain[528:])]
        self.check_output(data_out, meta_out, self.expected(0, units, 512, [False, True]), False)

    def test_empty_last_beat(self):
        self.fmt = 1
        plain = self.rng.randbytes(2 * 528)
        packet = xm.data_packet(plain + bytes(16), xm.s_user(0, 2, 1), keep={66: 0})
        data_out, meta_out = self.framer.frame(packet)
        units = [plain[:528], plain[528:]]
        self.check_output(data_out, meta_out, self.expected(0, units, 512, [False, True]), False)

    def separated(self, meta_bytes, meta_keep=None):
        self.fmt = 2
        data = self.rng.randbytes(2 * 512)
        packet = xm.data_packet(data, xm.s_user(60, 2, 2, True))
        data_out, meta_out = self.framer.frame(packet, xm.meta_packet(meta_bytes, meta_keep))
        return data, data_out, meta_out

    def test_short_meta(self):
        meta = self.rng.randbytes(100)
        data, data_out, meta_out = self.separated(meta)
        units = [data[:512] + meta[:64], data[512:] + meta[64:] + bytes(28)]
        self.check_output(data_out, meta_out, self.expected(60, units, 512, [False, True]), True)

    def test_missing_meta(self):
        data, data_out, meta_out = self.separated(b"")
        units = [data[:512] + bytes(64), data[512:] + bytes(64)]
        self.check_output(data_out, meta_out, self.expected(60, units, 512, [True, True]), True)

    def test_surplus_meta(self):
        meta = self.rng.randbytes(128 + 24)
        data, data_out, meta_out = self.separated(meta)
        units = [data[:512] + meta[:64], data[512:] + meta[64:128]]
        self.check_output(data_out, meta_out, self.expected(60, units, 512, [False, True]), True)

    def test_meta_hole(self):
        meta = bytearray(self.rng.randbytes(128))
        data, data_out, meta_out = self.separated(meta, {3: 0x7F})
        meta[3 * 8 + 7] = 0
        units = [data[:512] + meta[:64], data[512:] + meta[64:]]
        self.check_output(data_out, meta_out, self.expected(60, units, 512, [True, False]), True)

    def test_unloaded_slot(self):
        self.framer.configure(xm.config_packet(slot=2, flags=(False, True)))
        data_out, meta_out = self.framer.frame(xm.data_packet(self.rng.randbytes(1024), xm.s_user(3, 2, 2, True)),
                                               xm.meta_packet(self.rng.randbytes(128)))
        sectors = [(bytes(512), bytes(64), xm.m_user(3 + j, 2, 2, True)) for j in range(2)]
        self.check_output(data_out, meta_out, sectors, True)

    def test_undefined_format(self):
        for fmt in (0, 4):
            data_out, meta_out = self.framer.frame(xm.data_packet(self.rng.randbytes(1024),
                                                                  xm.s_user(77, 2, fmt, True)),
                                                   xm.meta_packet(bytes(16)))
            self.assertIsNone(meta_out)
            self.assertEqual(len(data_out), 1)
            beat = data_out[0]
            self.assertEqual((beat.tdata, beat.tkeep, beat.tlast), (bytes(16), 0xFFFF, True))
            self.assertEqual(xm.m_user_fields(beat.tuser), {"lba": 77, "slot": 2, "fmt": fmt, "error": True})

    def test_discarded_meta_keeps_pairing(self):
        # Unloaded slot and undefined format both consume their s_meta packet.
        meta_a = self.rng.randbytes(128)
        meta_b = self.rng.randbytes(128)
        meta_c = self.rng.randbytes(128)
        data = self.rng.randbytes(1024)
        items = [
            ("d", xm.data_packet(data, xm.s_user(0, 2, 5, True))),
            ("d", xm.data_packet(data, xm.s_user(0, 9, 2, True))),
            ("d", xm.data_packet(data, xm.s_user(0, 2, 2, True))),
            ("m", xm.meta_packet(meta_a)),
            ("m", xm.meta_packet(meta_b)),
            ("m", xm.meta_packet(meta_c)),
        ]
        out, unused = xm.run(items, self.framer)
        self.assertEqual(unused, 0)
        self.assertEqual([tag for tag, _ in out], ["D", "D", "M", "D", "M"])
        self.fmt = 2
        units = [data[:512] + meta_c[:64], data[512:] + meta_c[64:]]
        self.check_output(out[3][1], out[4][1], self.expected(0, units, 512, [False, False]), True)


# ----------------------------------------------------------------------------
# Configuration packets and order
# ----------------------------------------------------------------------------

class TestConfiguration(FramingCase):

    def setUp(self):
        self.rng = random.Random(41)
        self.framer = xm.Framer()
        self.old = key_pair(self.rng)
        self.new = key_pair(self.rng)
        load_slot(self.framer, 4, *self.old)
        load_format(self.framer, 6, 512, 8, False)

    def send(self, lba, fmt=6, slot=4):
        plain = self.rng.randbytes(520)
        return plain, self.framer.frame(xm.data_packet(plain, xm.s_user(lba, slot, fmt)))

    def assert_encrypted(self, plain, output, keys, lba, slot=4, fmt=6):
        cipher = library_xts(*keys, lba, plain[:512])
        self.check_output(output[0], output[1], [(cipher, plain[512:], xm.m_user(lba, slot, fmt, False))], False)

    def assert_null(self, output):
        self.assertEqual(len(output[0]), 1)
        self.assertTrue(xm.m_user_fields(output[0][0].tuser)["error"])
        self.assertEqual(output[0][0].tdata, bytes(16))

    def assert_unloaded(self, output):
        self.assertEqual(len(output[0]), 33)
        self.assertTrue(xm.m_user_fields(output[0][0].tuser)["error"])
        self.assertTrue(all(beat.tdata == bytes(16) for beat in output[0]))

    def test_stream_order(self):
        plain_a = self.rng.randbytes(520)
        plain_b = self.rng.randbytes(528)
        items = [
            ("d", xm.data_packet(plain_a, xm.s_user(10, 4, 6))),
            ("d", xm.config_packet(slot=4, flags=(True, False), keys=self.new)),
            ("d", xm.config_packet(fmt=6, entry=(True, 512, 16, True))),
            ("d", xm.data_packet(plain_b, xm.s_user(11, 4, 6))),
        ]
        out, _ = xm.run(items, self.framer)

        self.assertEqual([tag for tag, _ in out], ["D", "D", "M"])
        self.assert_encrypted(plain_a, (out[0][1], None), self.old, 10)
        cipher = library_xts(*self.new, 11, plain_b[:512])
        sectors = [(cipher, plain_b[512:], xm.m_user(11, 4, 6, False))]
        self.check_output(out[1][1], out[2][1], sectors, True)

    def test_old_and_new_state(self):
        plain_a, out_a = self.send(10)
        self.framer.configure(xm.config_packet(slot=4, flags=(True, False), keys=self.new))
        plain_b, out_b = self.send(11)
        self.framer.configure(xm.config_packet(fmt=6, entry=(True, 512, 16, True)))
        plain_c = self.rng.randbytes(512)
        out_c = self.framer.frame(xm.data_packet(plain_c, xm.s_user(12, 4, 6)))

        self.assert_encrypted(plain_a, out_a, self.old, 10)
        self.assert_encrypted(plain_b, out_b, self.new, 11)
        cipher = library_xts(*self.new, 12, plain_c)
        self.check_output(out_c[0], out_c[1], [(cipher, bytes(16), xm.m_user(12, 4, 6, True))], True)

    def test_key_write_alone_unloads_slot(self):
        self.framer.configure(xm.config_packet(slot=4, keys=self.new))
        self.assert_unloaded(self.send(1)[1])
        self.framer.configure(xm.config_packet(slot=4, flags=(True, False)))
        plain, output = self.send(2)
        self.assert_encrypted(plain, output, self.new, 2)

    def test_malformed_packets(self):
        good = xm.config_packet(fmt=6, entry=(True, 4096, 64, True))
        broken = [
            good + [xm.Beat(bytes(16), 0xFFFF, True)],
            [xm.Beat(good[0].tdata, 0x7FFF, True, good[0].tuser)],
        ]
        broken[0][0].tlast = False
        for packet in broken:
            self.framer.configure(packet)
            plain, output = self.send(3)
            self.assert_encrypted(plain, output, self.old, 3)

        # Broken key writes leave the slot unloaded and its key unknown.
        keyed = xm.config_packet(slot=4, flags=(True, False), keys=self.new)
        for packet in (keyed[:4], keyed + [xm.Beat(bytes(16), 0xFFFF, True)]):
            load_slot(self.framer, 4, *self.old)
            self.framer.configure(packet)
            self.assert_unloaded(self.send(4)[1])
        self.framer.configure(xm.config_packet(slot=4, flags=(True, False)))
        with self.assertRaises(xm.ModelError):
            self.send(5)

    def test_format_entry_invalid(self):
        self.framer.configure(xm.config_packet(fmt=6, entry=(True, 512, 3, False)))
        self.assert_null(self.send(1)[1])
        load_format(self.framer, 6, 512, 8, False)
        self.framer.configure(xm.config_packet(fmt=6, entry=(False, 512, 8, False)))
        self.assert_null(self.send(2)[1])

    def test_reserved_bits_ignored(self):
        packet = xm.config_packet(slot=7, flags=(True, False))
        command = int.from_bytes(packet[0].tdata, "little") | 1 << 40 | 1 << 127
        packet[0].tdata = command.to_bytes(16, "little")
        self.framer.configure(packet)
        self.assertTrue(self.framer.slots[7].valid)

    def test_reset_keeps_keys(self):
        self.framer.reset()
        self.assert_null(self.send(1)[1])
        load_format(self.framer, 6, 512, 8, False)
        self.assert_unloaded(self.send(2)[1])
        self.framer.configure(xm.config_packet(slot=4, flags=(True, False)))
        plain, output = self.send(3)
        self.assert_encrypted(plain, output, self.old, 3)

    def test_mbist_forgets_keys(self):
        self.framer.mbist()
        load_format(self.framer, 6, 512, 8, False)
        self.assert_unloaded(self.send(1)[1])
        self.framer.configure(xm.config_packet(slot=4, flags=(True, False)))
        with self.assertRaises(xm.ModelError):
            self.send(2)
        load_slot(self.framer, 4, *self.new)
        plain, output = self.send(3)
        self.assert_encrypted(plain, output, self.new, 3)


# ----------------------------------------------------------------------------
# Case files and command
# ----------------------------------------------------------------------------

class TestCaseFiles(unittest.TestCase):

    def sample_items(self):
        rng = random.Random(51)
        keys = key_pair(rng)
        return [
            ("d", xm.config_packet(slot=1, flags=(True, True), keys=keys)),
            ("d", xm.config_packet(fmt=0, entry=(True, 512, 16, True))),
            ("m", xm.meta_packet(rng.randbytes(32))),
            ("d", xm.data_packet(rng.randbytes(1024), xm.s_user(5, 1, 0, True))),
            ("r",),
            ("d", xm.data_packet(rng.randbytes(512), xm.s_user(6, 1, 0))),
            ("b",),
            ("m", xm.meta_packet(rng.randbytes(16))),
        ]

    def test_vector_round_trip(self):
        items = self.sample_items()
        text = xm.format_items(items)
        self.assertEqual(xm.format_items(xm.parse_items(text)), text)

    def test_events_split_meta_pairing(self):
        out, unused = xm.run(self.sample_items())
        self.assertEqual([item[0] for item in out], ["D", "M", "R", "D", "B"])
        self.assertEqual(unused, 1)
        self.assertEqual(len(out[3][1]), 1)

        broken = [("d", xm.data_packet(bytes(512), xm.s_user(separated=True))), ("r",),
                  ("m", xm.meta_packet(bytes(8)))]
        with self.assertRaises(xm.ModelError):
            xm.run(broken)

    def test_command_line(self):
        items = self.sample_items()
        with tempfile.TemporaryDirectory() as folder:
            case = os.path.join(folder, "sample.stim")
            expect = os.path.join(folder, "sample.expect")
            with open(case, "w") as handle:
                handle.write(xm.format_items(items))
            subprocess.run([sys.executable, os.path.join(HERE, "xsf_model.py"), case, "-o", expect],
                           check=True, capture_output=True)
            with open(expect) as handle:
                self.assertEqual(handle.read(), xm.format_items(xm.run(items)[0]))

    def test_generated_cases(self):
        cases = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(cases, "gen_cases.py"), folder],
                           check=True, capture_output=True)
            names = sorted(name for name in os.listdir(folder) if name.endswith(".stim"))
            self.assertGreater(len(names), 0)
            for name in names:
                with self.subTest(case=name):
                    with open(os.path.join(folder, name)) as handle:
                        text = handle.read()
                    with open(os.path.join(cases, name)) as handle:
                        self.assertEqual(handle.read(), text, "committed case differs from its generator")
                    out, unused = xm.run(xm.parse_items(text))
                    self.assertEqual(unused, 0)
                    self.assertTrue(any(item[0] == "D" for item in out))


# ----------------------------------------------------------------------------
# Revision 1
# ----------------------------------------------------------------------------

class TestRevision(FramingCase):

    def frame(self, revision, meta_size, encrypt_meta, out_separated):
        rng = random.Random(meta_size * 2 + encrypt_meta)
        framer = xm.Framer(revision)
        keys = key_pair(rng)
        load_slot(framer, 9, *keys, encrypt_meta=encrypt_meta)
        load_format(framer, 3, 512, meta_size, out_separated)
        plain = rng.randbytes(2 * (512 + meta_size))
        data_out, meta_out = framer.frame(xm.data_packet(plain, xm.s_user(70, 9, 3)))
        unit = 512 + meta_size
        sectors = []
        for j in range(2):
            data, meta = expected_sector(*keys, 70 + j, plain[j * unit:j * unit + 512],
                                         plain[j * unit + 512:(j + 1) * unit], encrypt_meta)
            sectors.append((data, meta, None))
        return data_out, meta_out, sectors

    def test_misconfigured_8_byte_metadata(self):
        for revision in (0, 1):
            for out_separated in (False, True):
                with self.subTest(revision=revision, out_separated=out_separated):
                    data_out, meta_out, sectors = self.frame(revision, 8, True, out_separated)
                    error = revision == 1
                    sectors = [(d, m, xm.m_user(70 + j, 9, 3, error)) for j, (d, m, _) in enumerate(sectors)]
                    self.check_output(data_out, meta_out, sectors, out_separated)

    def test_other_cases_unchanged(self):
        for meta_size, encrypt_meta in ((8, False), (16, True), (64, True), (16, False)):
            with self.subTest(meta_size=meta_size, encrypt_meta=encrypt_meta):
                data_out, meta_out, sectors = self.frame(1, meta_size, encrypt_meta, False)
                sectors = [(d, m, xm.m_user(70 + j, 9, 3, False)) for j, (d, m, _) in enumerate(sectors)]
                self.check_output(data_out, meta_out, sectors, False)


# ----------------------------------------------------------------------------
# Cipher schedule
# ----------------------------------------------------------------------------

class TestSchedule(unittest.TestCase):

    def test_three_engines(self):
        cases = {(512, 8, False): 200, (512, 64, True): 200, (4096, 16, True): 1236, (4096, 64, True): 1264}
        for (size, meta, encrypt), cycles in cases.items():
            with self.subTest(size=size, meta=meta):
                self.assertEqual(xm.sector_cycle_bound(3, size, meta, encrypt), cycles)

    def test_engine_counts(self):
        for engines, cycles, limit in ((2, 1852, 2010), (3, 1264, 1340), (4, 956, 1005)):
            with self.subTest(engines=engines):
                self.assertEqual(xm.sector_cycle_bound(engines), cycles)
                self.assertEqual(xm.sector_cycle_limit(engines), limit)


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=1).result

    # Subtest failures are listed one by one, so count each test once.
    failed = {getattr(test, "test_case", test).id() for test, _ in result.failures + result.errors}
    print(f"{result.testsRun - len(failed) - len(result.skipped)} passed, {len(failed)} failed")
    sys.exit(0 if result.wasSuccessful() else 1)
