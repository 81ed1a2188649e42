import filecmp
import os
import random
import tempfile
import unittest
import zlib

import bmtx_model as model
import gen_cases

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")
# case files that gen_cases.py does not write: each is written by hand for the
# check named beside it
HAND_WRITTEN = {
    "shift_proof_bad_pins.txt": "make top-shift-proof-bad (flow/top/shift_proof.tcl)",
}


def random_frames(rng, count, longest=300):
    return [model.Frame(rng.getrandbits(8 * n).to_bytes(n, "little"), rng.random() < 0.2, rng.random() < 0.3)
            for n in (rng.randint(1, longest) for _ in range(count))]


def stream(beats):
    return [(b.data[i], (b.ctl >> i) & 1) for b in beats for i in range(model.BEAT_BYTES)]


class Crc(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(model.crc32(b"123456789"), 0xCBF43926)

    def test_against_zlib(self):
        rng = random.Random(1)
        for n in list(range(0, 70)) + [1500, 9596]:
            data = rng.getrandbits(8 * n).to_bytes(n, "little") if n else b""
            self.assertEqual(model.crc32(data), zlib.crc32(data), n)

    # a frame followed by its own fcs leaves the fixed ieee 802.3 residue
    def test_residue(self):
        rng = random.Random(2)
        for n in (60, 61, 100, 1514):
            body = model.line_body(rng.getrandbits(8 * n).to_bytes(n, "little"))
            self.assertEqual(model.crc32(body), 0x2144DF1C)
            self.assertEqual(model.crc32(body) ^ 0xFFFFFFFF, 0xDEBB20E3)


class Packing(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(3)
        for _ in range(200):
            frames = random_frames(rng, rng.randint(1, 12))
            entries = model.pack(frames)
            back = model.unpack(entries)
            self.assertEqual([(f.data, f.error) for f in back], [(f.data, f.error) for f in frames])
            self.assertEqual(model.pack(back), entries)
            for sent, seen in zip(frames, back):
                self.assertTrue(seen.pause or not sent.pause)
            for data, end in entries:
                self.assertEqual(len(data), 40)
                offset = end & 0x3F
                self.assertTrue(offset < 40 or end == 63, hex(end))

    def test_review_81_then_30(self):
        entries = model.pack([bytes(81), bytes(30)])
        self.assertEqual([e.end for e in entries], [0x3F, 0x3F, 0x80, 0x9D])

    def test_review_1_then_same_entry(self):
        entries = model.pack([bytes(1), bytes(40), bytes(1), bytes(100)])
        self.assertEqual([e.end for e in entries], [0x00, 0x80, 0x00, 0x3F, 0x94])

    def test_pause_and_error_bits(self):
        entries = model.pack([model.Frame(bytes(50), True, True), model.Frame(bytes(10))])
        self.assertEqual([e.end for e in entries], [0x3F, 0xC9, 0x89])

    def test_rejects_bad_entries(self):
        data = bytes(40)
        for entries in ([model.Entry(data, 45)], [model.Entry(data, 0x7F)], [model.Entry(data, 0x3F)],
                        [model.Entry(data, 0x05), model.Entry(data, 0x3F)]):
            with self.assertRaises(model.FormatError):
                model.unpack(entries)


class GapRule(unittest.TestCase):

    # the rule is the earliest word-aligned start whose gap is at least D + 5
    def test_all_deficits_and_remainders(self):
        for deficit in range(8):
            for terminate in range(64, 72):
                gap, after, remainder = model.gap_rule(terminate, deficit)
                earliest = next(g for g in range(deficit + 5, 40) if (terminate + g) % 8 == 0)
                self.assertEqual(gap, earliest, (deficit, remainder))
                self.assertEqual(after, deficit + 12 - gap)
                self.assertIn(after, range(8))
                self.assertIn(gap, range(5, 20))

    def test_deficit_cases_cover_every_pair(self):
        pairs = set()
        for name, frames in gen_cases.build_cases():
            if name.startswith("deficit"):
                pairs |= {(s.deficit, s.remainder) for s in model.schedule(frames)[:-1]}
        self.assertEqual(pairs, {(d, r) for d in range(8) for r in range(8)})

    def test_wire_gaps_on_every_pair(self):
        for deficit in range(8):
            for remainder in range(8):
                lengths = [gen_cases.length_for_remainder(deficit)] if deficit else []
                lengths += [gen_cases.length_for_remainder(remainder), 60]
                frames = [bytes(n) for n in lengths]
                beats = model.wire(frames)
                parsed = model.parse(beats)
                self.assertEqual(model.check(beats, frames), [])
                expected = model.gap_rule(parsed.frames[-2].terminate, deficit)[0]
                self.assertEqual(parsed.gaps[-1], expected)
                self.assertEqual(model.schedule(frames)[-2].remainder, remainder)

    def test_late_start_clears_deficit(self):
        frames = [bytes(60)] * 4
        slots = model.schedule(frames, all_ready=False, ready_at=[None, None, 400, None])
        self.assertEqual([s.start for s in slots], [0, 80, 400, 480])
        self.assertEqual(slots[2].deficit, 0)
        beats = model.wire(frames, all_ready=False, ready_at=[None, None, 400, None])
        self.assertEqual(model.check(beats, frames, all_ready=False), [])
        self.assertNotEqual(model.check(beats, frames, all_ready=True), [])

    def test_line_rate(self):
        self.assertAlmostEqual(model.line_rate(model.schedule([bytes(60)] * 41)), 100.0)
        rng = random.Random(4)
        frames = random_frames(rng, 400, longest=1500)
        self.assertLess(abs(model.line_rate(model.schedule(frames)) - 100.0), 0.01)


class Wire(unittest.TestCase):

    def test_frame_layout(self):
        data = bytes(range(1, 31))
        beats = model.wire([data])
        line = stream(beats)
        self.assertEqual(line[0], (0xFB, 1))
        self.assertEqual(line[1:8], [(0x55, 0)] * 6 + [(0xD5, 0)])
        self.assertEqual([b for b, _ in line[8:38]], list(data))
        self.assertEqual(line[38:68], [(0, 0)] * 30)
        fcs = model.crc32(data + bytes(30))
        self.assertEqual([b for b, _ in line[68:72]], list(fcs.to_bytes(4, "little")))
        self.assertEqual(line[72:80], [(0xFD, 1)] + [(0x07, 1)] * 7)
        self.assertEqual(line[80:], [(0x07, 1)] * (len(line) - 80))

    def test_error_word(self):
        beats = model.wire([model.Frame(bytes(61), True), bytes(60)])
        line = stream(beats)
        self.assertEqual(line[73], (0xFD, 1))
        self.assertEqual(line[64:72], [(0xFE, 1)] * 8)
        self.assertEqual(line[72], (model.line_body(bytes(61))[-1], 0))
        parsed = model.parse(beats)
        self.assertEqual([f.error for f in parsed.frames], [True, False])
        self.assertEqual(model.check(beats, [model.Frame(bytes(61), True), bytes(60)]), [])

    def test_longest_frame(self):
        frames = [bytes(9596), bytes(1)]
        slots = model.schedule(frames)
        self.assertEqual(slots[0].terminate, 9608)
        self.assertEqual(model.check(model.wire(frames), frames), [])
        with self.assertRaises(model.FormatError):
            model.wire([bytes(9597)])

    def test_random_traffic_checks_clean(self):
        rng = random.Random(5)
        for _ in range(20):
            frames = random_frames(rng, 30, longest=600)
            self.assertEqual(model.check(model.wire(frames), frames), [])


class BadInput(unittest.TestCase):

    def setUp(self):
        self.frames = [bytes(64), bytes(60)]
        self.beats = model.wire(self.frames)

    def test_clean_reference(self):
        self.assertEqual(model.check(self.beats, self.frames), [])

    def test_corrupt_fcs(self):
        beat = self.beats[1]
        data = bytearray(beat.data)
        data[35] ^= 0x01
        beats = [self.beats[0], model.Beat(bytes(data), beat.ctl)] + self.beats[2:]
        problems = model.check(beats, self.frames)
        self.assertTrue(any("bad FCS" in p for p in problems), problems)

    # terminate at byte 76, so a start at byte 80 is aligned but only 4 bytes on
    def test_four_byte_gap(self):
        beats = model.render(self.frames, [0, 80])
        parsed = model.parse(beats)
        self.assertEqual(parsed.gaps, [4])
        problems = model.check(beats, self.frames)
        self.assertTrue(any("gap of 4 bytes" in p for p in problems), problems)

    def test_misaligned_start(self):
        beats = model.render(self.frames, [0, 92])
        problems = model.check(beats, self.frames)
        self.assertTrue(any("not in byte 0" in p for p in problems), problems)

    def test_missing_error_mark(self):
        problems = model.check(self.beats, [model.Frame(bytes(64), True), bytes(60)])
        self.assertTrue(any("error mark" in p for p in problems), problems)

    def test_command_fails_on_bad_dump(self):
        with tempfile.TemporaryDirectory() as folder:
            entries = os.path.join(folder, "in.hex")
            dump = os.path.join(folder, "out.hex")
            model.write_entries(entries, model.pack(self.frames))
            model.write_beats(dump, model.trim(self.beats))
            self.assertEqual(model.main([entries, dump]), 0)
            bad = model.trim(model.render(self.frames, [0, 80]))
            model.write_beats(dump, bad)
            self.assertEqual(model.main([entries, dump]), 1)
            with open(dump, "w") as handle:
                handle.write("00\n")
            self.assertEqual(model.main([entries, dump]), 2)


class CaseFiles(unittest.TestCase):

    def test_files_match_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.main(["--out", folder])
            names = sorted(os.listdir(folder))
            self.assertEqual(names, sorted(n for n in os.listdir(CASES) if n not in HAND_WRITTEN))
            for name in HAND_WRITTEN:
                self.assertIn(name, os.listdir(CASES))
                self.assertNotIn(name, names)
            for name in names:
                self.assertTrue(filecmp.cmp(os.path.join(folder, name), os.path.join(CASES, name), shallow=False),
                                name)

    def test_cases_check_clean(self):
        names = [n[:-7] for n in os.listdir(CASES) if n.endswith("_in.hex")]
        self.assertGreater(len(names), 10)
        for name in names:
            for suffix in ("_in.hex", "_out.hex"):
                with open(os.path.join(CASES, name + suffix)) as handle:
                    self.assertEqual(handle.readline().rstrip(), model.HEADER)
            entries = model.read_entries(os.path.join(CASES, name + "_in.hex"))
            beats = model.read_beats(os.path.join(CASES, name + "_out.hex"))
            self.assertLessEqual(len(entries), 64, name)
            frames = model.unpack(entries)
            self.assertEqual(model.check(beats, frames), [], name)
            self.assertEqual(beats, model.trim(model.wire(frames)), name)
            self.assertNotEqual(beats[0], model.Beat(bytes([7] * 40), (1 << 40) - 1), name)

    # the end entry's byte 0, its byte 5 and the next start word all lie in the terminate's beat
    def test_end_beat_cases(self):
        for name, first in (("end_beat_second", False), ("end_beat_first", True)):
            entries = model.read_entries(os.path.join(CASES, name + "_in.hex"))
            self.assertEqual(end_beat_problems(entries, first), [], name)


def end_beat_problems(entries, first, least=4, ready_beats=20):
    frames = model.unpack(entries)
    slots = model.schedule(frames)

    # end entry and fourth or end entry of each frame
    ends = []
    thresholds = []
    entry = 0
    byte = 0
    for frame in frames:
        end = entry + (byte + len(frame.data) - 1) // model.ENTRY_BYTES
        ends.append(end)
        thresholds.append(min(entry + 3, end))
        flags = entries[end].end
        if flags & model.EMPTY_BIT or flags & 0x3F == model.ENTRY_BYTES - 1:
            entry, byte = end + 1, 0
        else:
            entry, byte = end, (flags & 0x3F) + 1

    problems = []
    found = 0
    base = slots[0].start // model.BEAT_BYTES
    for index in range(len(frames) - 1):
        if entries[ends[index]].end != model.EMPTY_BIT | 5:
            continue
        zero = slots[index].start + model.WORD_BYTES + len(frames[index].data) - 6
        beat = slots[index].terminate // model.BEAT_BYTES
        if zero // model.BEAT_BYTES != beat or slots[index + 1].start // model.BEAT_BYTES != beat:
            continue
        found += 1
        if (zero % model.BEAT_BYTES == 0) != first:
            problems.append("frame %d: end entry from beat byte %d" % (index, zero % model.BEAT_BYTES))
        if len(frames[index].data) < model.MIN_FRAME:
            problems.append("frame %d: padded" % index)
        ahead = slots[index + 1].start // model.BEAT_BYTES - base - thresholds[index + 1]
        if ahead < ready_beats:
            problems.append("frame %d: fourth or end entry %d beats ahead of its start" % (index + 1, ahead))
    if found < least:
        problems.append("%d frames of the kind, %d expected" % (found, least))
    return problems


if __name__ == "__main__":
    unittest.main()
