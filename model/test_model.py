# ============================================================================
# test_model.py
# Self-checks of the LZS model and case generator
# ============================================================================

import random
import unittest

import gen_cases
import lzs
from gen_cases import end, lits, match


def from_bits(pattern):
    """Bytes from a string of 0 and 1, spaces ignored, zero-filled to a byte."""
    pattern = pattern.replace(" ", "")
    pattern += "0" * (-len(pattern) % 8)
    return int(pattern, 2).to_bytes(len(pattern) // 8, "big")


def decode(data, ctx=0, model=None):
    model = model or lzs.Decoder()
    return model.decode_packet(ctx, data)


# ----------------------------------------------------------------------------
# Known answers
# ----------------------------------------------------------------------------

class KnownAnswers(unittest.TestCase):
    def test_ababab(self):
        data = from_bits("0 01100001  0 01100010  1 1 0000010 10  1 1 0000000")
        self.assertEqual(data.hex(), "3098b05600")
        self.assertEqual(decode(data), (b"ababab", False, "none"))

    def test_extended_lengths(self):
        for code, length in [("1111 1111 0000", 23), ("1111 1111 0011", 26),
                             ("1111 1111 1111 0000", 38), ("1111 1110", 22), ("1111 0000", 8)]:
            data = from_bits("0 01111010  1 1 0000001 " + code + " 1 1 0000000")
            self.assertEqual(decode(data), (b"z" * (length + 1), False, "none"), code)

    def test_short_length_codes(self):
        codes = {2: "00", 3: "01", 4: "10", 5: "1100", 6: "1101", 7: "1110", 8: "1111 0000"}
        for length, code in codes.items():
            writer = lzs.BitWriter()
            for value, width in lzs.length_fields(length):
                writer.bits(value, width)
            self.assertEqual(format(writer.value, f"0{writer.size}b"), code.replace(" ", ""))

    def test_padding_is_ignored(self):
        data = from_bits("0 01000001  1 1 0000000 111111  0 01000010  1 1 0000000 101010")
        self.assertEqual(decode(data), (b"AB", False, "none"))

    def test_eleven_bit_offset(self):
        data = from_bits("0 01000001  0 01000010  1 0 00000000010 00  1 1 0000000")
        self.assertEqual(decode(data), (b"ABAB", False, "none"))


# ----------------------------------------------------------------------------
# Decoder semantics
# ----------------------------------------------------------------------------

class Decoder(unittest.TestCase):
    def test_history_persists_and_wraps(self):
        model = lzs.Decoder()
        for _ in range(4):
            model.decode_packet(3, lzs.compress(bytes(range(256)) * 2 + bytes(64), literals_only=True))
        self.assertEqual((model.pointer[3], model.full[3]), (256, True))
        out, error, _ = model.decode_packet(3, lzs.encode([match(1, 3), match(300, 2), end()]))
        self.assertFalse(error)
        # address 2007 holds stream byte 2007, which is byte 279 of the fourth packet
        self.assertEqual(out, b"\x00\x00\x00" + bytes([23, 24]))
        self.assertEqual(model.pointer[5], 0)

    def test_fill_level(self):
        model = lzs.Decoder()
        model.decode_packet(0, lzs.compress(b"0123456789", literals_only=True))
        self.assertEqual(model.decode_packet(0, lzs.encode([match(11, 2), end()])), (b"", True, "offset"))
        self.assertEqual(model.decode_packet(0, lzs.encode([match(10, 2), end()])), (b"01", False, "none"))

    def test_partial_output_stays(self):
        model = lzs.Decoder()
        out = model.decode_packet(1, lzs.encode(lits(b"xy") + [match(9, 2), end()]))
        self.assertEqual(out, (b"xy", True, "offset"))
        self.assertEqual(model.decode_packet(1, lzs.encode([match(2, 3), end()])), (b"xyx", False, "none"))

    def test_error_kinds(self):
        cases = [
            (lzs.encode(lits(b"a") + [match(0, 2, wide=True), end()]), b"a", "reserved"),
            (lzs.encode(lits(b"abcd") + [end()])[:4], b"abc", "truncated"),
            (lzs.encode(lits(b"abcdefgh")), b"abcdefgh", "no_end"),
            (lzs.encode(lits(b"ab")), b"ab", "truncated"),
            (lzs.encode([end(0x7F)] + lits(b"q")), b"q", "truncated"),
            (lzs.encode([end(0x7F)] + lits(b"01234567")), b"01234567", "no_end"),
            (b"", b"", "no_end"),
        ]
        for data, out, kind in cases:
            self.assertEqual(decode(data), (out, True, kind), kind)

    def test_stateless_revisions(self):
        data = lzs.encode(lits(b"abc") + [match(3, 3), end()])
        far = lzs.encode([match(20, 2), end()])
        for supported, first, second in [(False, (b"", True, "stateless"), False),
                                         (True, (b"abcabc", False, "none"), True)]:
            model = lzs.Decoder(stateless_supported=supported)
            model.decode_packet(2, lzs.compress(bytes(100), literals_only=True))
            self.assertEqual(model.decode_packet(2, data, stateless=True), first)
            self.assertEqual(model.decode_packet(2, far)[1], second)

    def test_context_reset(self):
        model = lzs.Decoder()
        model.decode_packet(4, lzs.compress(b"history", literals_only=True))
        model.context_reset(4)
        self.assertEqual(model.decode_packet(4, lzs.encode([match(1, 2), end()])), (b"", True, "offset"))


# ----------------------------------------------------------------------------
# Compressor knobs
# ----------------------------------------------------------------------------

class Compressor(unittest.TestCase):
    def round_trip(self, knobs, size=3000, near=0.5, packets=3, pad=0):
        """Compress and decode several packets of one context; returns their matches."""
        rng = random.Random(7)
        model = lzs.Decoder()
        matches = []
        for _ in range(packets):
            history = model.window(9)
            plain = gen_cases.sample(rng, size, history, near)
            tokens = lzs.find_tokens(plain, history, **knobs)
            pointer = model.pointer[9]
            out, error, kind = model.decode_packet(9, lzs.encode(tokens, pad))
            self.assertEqual((out, error, kind), (plain, False, "none"), knobs)
            self.assertEqual(lzs.parse(lzs.encode(tokens, pad)), [token[:4] if token[0] != "end" else ("end",)
                                                                   for token in tokens])
            for token in tokens:
                if token[0] == "match":
                    matches.append((pointer,) + token[1:])
                    pointer = (pointer + token[2]) % lzs.WINDOW
                elif token[0] == "lit":
                    pointer = (pointer + 1) % lzs.WINDOW
        return matches

    def test_default(self):
        self.assertTrue(self.round_trip({}))

    def test_literals_only(self):
        self.assertEqual(self.round_trip({"literals_only": True}), [])

    def test_short_offsets(self):
        matches = self.round_trip({"max_offset": 16}, near=0.9)
        self.assertTrue(matches)
        self.assertTrue(all(offset <= 16 for _, offset, _, _ in matches))

    def test_offset_forms(self):
        narrow = self.round_trip({"offset_bits": 7})
        wide = self.round_trip({"offset_bits": 11}, near=0.2)
        self.assertTrue(narrow and all(not flag and offset <= 127 for _, offset, _, flag in narrow))
        self.assertTrue(wide and all(flag for *_, flag in wide))
        self.assertTrue(any(offset <= 127 for _, offset, _, _ in wide))

    def test_long_lengths(self):
        matches = self.round_trip({"min_length": 23})
        self.assertTrue(all(length >= 23 for _, _, length, _ in matches))
        self.assertTrue(any(length >= 53 for _, _, length, _ in matches))

    def test_overlap(self):
        required = self.round_trip({"overlap": "require"}, near=0.9)
        forbidden = self.round_trip({"overlap": "forbid"}, near=0.9)
        self.assertTrue(required and all(offset < length for _, offset, length, _ in required))
        self.assertTrue(forbidden and all(offset >= length for _, offset, length, _ in forbidden))

    def test_reach_over_wrap(self):
        matches = self.round_trip({"min_offset": 1500}, near=0.0, packets=4, size=1000)
        self.assertTrue(any(offset > pointer for pointer, offset, _, _ in matches))

    def test_max_length_and_padding(self):
        matches = self.round_trip({"max_length": 8}, pad=0x55)
        self.assertTrue(matches and all(length <= 8 for _, _, length, _ in matches))


# ----------------------------------------------------------------------------
# Broken streams and case files
# ----------------------------------------------------------------------------

class Broken(unittest.TestCase):
    def test_cut_stream_fails(self):
        rng = random.Random(3)
        plain = gen_cases.sample(rng, 500)
        data = lzs.compress(plain)
        self.assertEqual(decode(data), (plain, False, "none"))
        for size in range(len(data)):
            out, error, kind = decode(data[:size])
            self.assertTrue(error, size)
            self.assertTrue(plain.startswith(out))

    def test_flipped_literal_bit_differs(self):
        data = bytearray(lzs.compress(b"literal text", literals_only=True))
        data[2] ^= 0x01
        out, error, _ = decode(bytes(data))
        self.assertNotEqual(out, b"literal text")

    def test_model_against_flat_reference(self):
        rng = random.Random(11)
        case = gen_cases.CaseSet("fuzz")
        for _ in range(400):
            ctx = rng.randrange(4)
            fill = min(len(case.past[ctx]), lzs.WINDOW)
            tokens = []
            for _ in range(rng.randint(0, 12)):
                choice = rng.random()
                if choice < 0.4:
                    tokens.append(("lit", rng.randrange(256)))
                elif choice < 0.9:
                    tokens.append(match(rng.randint(1, min(fill + 8, 2047)), rng.randint(2, 60)))
                elif choice < 0.95:
                    tokens.append(end(rng.randrange(128)))
                else:
                    tokens.append(match(0, 2, wide=True))
            if rng.random() < 0.8:
                tokens.append(end(rng.randrange(128)))
            size = len(lzs.encode(tokens))
            cut = rng.randint(0, size) if rng.random() < 0.2 else None
            case.stream(ctx, tokens, cut=cut)
        kinds = {result[2] for result in case.results}
        self.assertTrue({"none", "offset", "reserved", "truncated", "no_end"} <= kinds)

    def test_case_file_check(self):
        case = gen_cases.stateless_set()
        stimulus, expected = gen_cases.render(case.events, case.results)
        eco = gen_cases.render(case.events, gen_cases.replay(case.events, True))[1]
        self.assertEqual(gen_cases.read_records(stimulus), case.events)
        self.assertEqual(gen_cases.check_files(stimulus, expected), [])
        self.assertEqual(gen_cases.check_files(stimulus, eco, True), [])
        self.assertTrue(gen_cases.check_files(stimulus, eco, False))

        lines = expected.split("\n")
        heads = [number for number, line in enumerate(lines) if line.startswith("R") and int(line.split()[4])]
        index = heads[0]
        lines[index + 1] = format(int(lines[index + 1], 16) ^ 1, "016x")
        self.assertTrue(gen_cases.check_files(stimulus, "\n".join(lines)))

    def test_workload_sequence(self):
        packets = gen_cases.workload_plain()
        self.assertEqual(packets[0][:8].hex(), "fdb627d5645ec1df")
        self.assertEqual(packets[255][-8:].hex(), "d182362d33104a56")
        data = lzs.compress(packets[0], literals_only=True)
        self.assertEqual(len(data), 650)


if __name__ == "__main__":
    unittest.main()
