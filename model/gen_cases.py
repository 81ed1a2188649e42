#!/usr/bin/env python3
import argparse
import os
import random
import sys

import bmtx_model as model

FIFO_ENTRIES = 64


def payload(rng, length):
    return rng.getrandbits(8 * length).to_bytes(length, "little")


def frames_of(rng, lengths, errors=(), pauses=()):
    return [model.Frame(payload(rng, n), i in errors, i in pauses) for i, n in enumerate(lengths)]


# a length of 60 to 67 bytes sets r to the length mod 8

def length_for_remainder(remainder):
    return 60 + (remainder - 4) % 8


# every (D, r) pair once: an euler circuit on D' = (D + r) mod 8, cut where D = 0

def deficit_circuit(seed):
    rng = random.Random(seed)
    unused = {d: rng.sample(range(8), 8) for d in range(8)}
    stack = [(0, None)]
    circuit = []
    while stack:
        deficit, remainder = stack[-1]
        if unused[deficit]:
            r = unused[deficit].pop()
            stack.append(((deficit + r) % 8, r))
        else:
            circuit.append(stack.pop())
    circuit.reverse()
    return [r for _, r in circuit[1:]]


def deficit_cases():
    for seed in range(1000):
        remainders = deficit_circuit(seed)
        lengths = [length_for_remainder(r) for r in remainders]
        deficit = 0
        cuts = []
        for i, r in enumerate(remainders):
            deficit = (deficit + r) % 8
            if deficit == 0:
                cuts.append(i + 1)
        # a closing frame makes the gap after the last pair visible
        for cut in cuts:
            first = lengths[:cut] + [60]
            second = lengths[cut:] + [60]
            if cut < len(lengths) and max(len(model.pack([bytes(n) for n in part])) for part in (first, second)) <= FIFO_ENTRIES:
                return seed, first, second
    raise RuntimeError("no split of the deficit circuit fits the FIFO")


# entry and byte of the first byte of each frame, as pack() places them

def first_bytes(frames):
    entry = 0
    offset = 0
    places = []
    for index, frame in enumerate(frames):
        length = len(frame.data)
        if offset > 0 and offset + length <= model.ENTRY_BYTES:
            entry += 1
            offset = 0
        places.append((entry, offset))
        entry += (offset + length) // model.ENTRY_BYTES
        offset = (offset + length) % model.ENTRY_BYTES
        if (frame.pause or index == len(frames) - 1) and offset > 0:
            entry += 1
            offset = 0
    return places


# Which entry of its terminate's beat the end entry of frame index is, when
# the beat sends that entry's first bytes, the rest of the entry is empty and
# the next frame's start word falls in the same beat (DR16), else None.

def late_start_beat(frames, index):
    slots = model.schedule(frames)
    first_entry, first_offset = first_bytes(frames)[index]
    last = first_offset + len(frames[index].data) - 1
    if not frames[index].pause or last % model.ENTRY_BYTES == model.ENTRY_BYTES - 1:
        return None
    end_first = model.ENTRY_BYTES * (last // model.ENTRY_BYTES) - first_offset
    if end_first <= 0:
        return None
    beat = slots[index].terminate // model.BEAT_BYTES
    position = slots[index].start + model.WORD_BYTES + end_first
    if position // model.BEAT_BYTES != beat or slots[index + 1].start // model.BEAT_BYTES != beat:
        return None
    return "first" if position % model.BEAT_BYTES == 0 else "second"


def build_cases():
    cases = []

    def add(name, frames):
        cases.append((name, frames))

    rng = random.Random(400)
    add("b2b_60", frames_of(rng, [60] * 40))

    _, first, second = deficit_cases()
    add("deficit_a", frames_of(rng, first))
    add("deficit_b", frames_of(rng, second))

    add("short_a", frames_of(rng, range(1, 31)))
    add("short_b", frames_of(rng, range(31, 60)))

    lengths = [k + 1 for k in range(40)]
    add("pause_ends", frames_of(rng, lengths, pauses=range(40)))
    lengths = [41 + k for k in range(20)]
    add("pause_ends_long_a", frames_of(rng, lengths, pauses=range(20)))
    lengths = [41 + k for k in range(20, 40)]
    add("pause_ends_long_b", frames_of(rng, lengths, pauses=range(20)))

    add("review_81_30", frames_of(rng, [81, 30]))
    add("review_1_40", frames_of(rng, [1, 40, 1, 100]))

    add("error_b2b", frames_of(rng, [60, 60], errors={0}))
    lengths = []
    errors = set()
    for n in list(range(60, 68)) + [1, 100, 200]:
        errors.add(len(lengths))
        lengths += [n, 60]
    add("error_ends", frames_of(rng, lengths, errors=errors))

    values = [bytes([model.TERMINATE] * 100), bytes([model.IDLE] * 64), bytes([model.ERROR] * 61),
              bytes([model.START] + list(model.PREAMBLE)) * 9, bytes([0xFF] * 40)]
    add("data_values", [model.Frame(v) for v in values])

    rng_mixed = random.Random(2024)
    frames = []
    while True:
        length = rng_mixed.randint(1, 300)
        frame = model.Frame(payload(rng_mixed, length), rng_mixed.random() < 0.125, rng_mixed.random() < 0.25)
        if len(model.pack(frames + [frame])) > FIFO_ENTRIES:
            break
        frames.append(frame)
    add("mixed_random", frames)

    add("long_2000", frames_of(rng, [2000, 60]))

    # one entry per frame, padded to 64 bytes on the line, which is the worst case of the read latency
    add("b2b_40", frames_of(rng, [40] * 60))

    # long frames ending at every offset, each followed by a head that can start in the same beat
    rng_pairs = random.Random(77)
    for index in range(12):
        frames = []
        while True:
            second = 3 if index < 4 else rng_pairs.randint(1, 40)
            pair = [model.Frame(payload(rng_pairs, rng_pairs.randint(60, 160)), False, rng_pairs.random() < 0.5),
                    model.Frame(payload(rng_pairs, second), rng_pairs.random() < 0.1, rng_pairs.random() < 0.5)]
            if len(model.pack(frames + pair)) > FIFO_ENTRIES:
                break
            frames += pair
        add("pairs_%02d" % index, frames)

    # short frames packed behind each other, with and without the rest of the entry empty
    rng_short = random.Random(59)
    for index in range(4):
        frames = []
        while True:
            frame = model.Frame(payload(rng_short, rng_short.randint(1, 59)), rng_short.random() < 0.1,
                                rng_short.random() < 0.3)
            if len(model.pack(frames + [frame])) > FIFO_ENTRIES:
                break
            frames.append(frame)
        add("short_mix_%d" % index, frames)

    # a three-entry frame whose last beat starts the next frame, after short frames that leave no
    # payload read to spare
    spec = [(37, 1), (78, 0), (69, 0), (34, 1), (58, 0), (59, 1), (75, 0), (58, 1), (81, 0), (65, 0),
            (83, 0), (38, 0), (30, 0), (33, 0), (51, 0), (32, 0), (66, 0), (68, 0), (83, 0), (71, 1),
            (59, 0), (71, 1), (44, 0), (69, 0), (81, 0), (60, 1), (81, 0), (37, 0), (35, 0), (83, 1),
            (43, 0), (69, 0), (84, 0), (61, 0), (62, 0), (66, 1), (34, 1), (55, 1), (42, 0)]
    rng_slot = random.Random(61)
    add("open_read_slot", [model.Frame(payload(rng_slot, n), False, bool(pause)) for n, pause in spec])

    # a long frame, then 86 bytes ending at byte 5 of an entry with the rest empty, whose terminate's beat
    # sends that entry from its byte 0 and holds the start word of the frame behind it
    rng_late = random.Random(16)
    for kind in ("second", "first"):
        for length in range(1000, 1400):
            frames = [model.Frame(payload(rng_late, length), False, True),
                      model.Frame(payload(rng_late, 86), False, True),
                      model.Frame(payload(rng_late, 400))]
            if late_start_beat(frames, 1) == kind:
                add("late_start_%s" % kind, frames)
                break
        else:
            raise RuntimeError("no long frame puts the end entry first or second in its beat")
    return cases


# A frame ends at byte 5 of an entry with the rest empty (end byte 0x85), and the beat of its terminate sends
# that entry from byte 0, as the beat's second entry or as its first. The next frame starts in the next entry
# and the gap rule puts its start word in the same beat, so the beat needs two new entries. One-entry frames
# lead, since each takes 2.1 beats, until every later frame's fourth or end entry lies at least READY_BEATS
# beats ahead of the earliest start of that frame, counted from the first start, which comes after the first
# write. Every such frame must then start at its earliest word at either rate.

END_BYTE = 5
LEAD_FRAMES = 24
READY_BEATS = 20


def threshold_entries(frames):
    entries = model.pack(frames)
    found = []
    first = 0
    shared = False
    for frame in frames:
        end = first + 1 if shared else first
        while entries[end].end & 0x3F == model.NO_END:
            end += 1
        found.append(min(first + 3, end))
        shared = not entries[end].end & model.EMPTY_BIT and entries[end].end & 0x3F < model.ENTRY_BYTES - 1
        first = end if shared else end + 1
    return found


def start_offset(frames):
    # byte of the entry at which the frame after these starts
    end = model.pack(frames)[-1].end & 0x3F
    last = frames[-1]
    return 0 if last.pause or end == model.ENTRY_BYTES - 1 else end + 1


def end_beat_pair(frames, slots, index):
    # the end entry's byte 0 on the line, and whether it and the next start share the terminate's beat
    a = slots[index]
    b = slots[index + 1]
    length = len(frames[index].data)
    entry_zero = a.start + model.WORD_BYTES + length - 1 - END_BYTE
    beat = a.terminate // model.BEAT_BYTES
    shared = entry_zero // model.BEAT_BYTES == beat and b.start // model.BEAT_BYTES == beat
    return entry_zero % model.BEAT_BYTES, shared


def end_beat_case(seed, first):
    rng = random.Random(seed)
    frames = [model.Frame(payload(rng, rng.randint(1, 40)), False, True) for _ in range(LEAD_FRAMES)]
    seen = set()
    while True:
        chosen = None
        for attempt in range(4000):
            spacer = model.Frame(payload(rng, rng.randint(1, 160)), False, rng.random() < 0.5)
            offset = start_offset(frames + [spacer])
            length = model.ENTRY_BYTES * rng.randint(1, 4) + END_BYTE + 1 - offset
            if length < model.MIN_FRAME:
                continue
            ended = model.Frame(payload(rng, length), False, True)
            ready = model.Frame(payload(rng, rng.randint(1, 200)), False, rng.random() < 0.5)
            trial = frames + [spacer, ended, ready]
            if len(model.pack(trial)) > FIFO_ENTRIES:
                continue
            slots = model.schedule(trial)
            position, shared = end_beat_pair(trial, slots, len(trial) - 2)
            if not shared or (position == 0) != first:
                continue
            base = slots[0].start // model.BEAT_BYTES
            thresholds = threshold_entries(trial)
            if any(slots[i].start // model.BEAT_BYTES - base - thresholds[i] < READY_BEATS
                   for i in range(len(frames), len(trial))):
                continue
            kind = (position, slots[-2].deficit, slots[-1].start % model.BEAT_BYTES)
            if kind in seen and attempt < 3000:
                continue
            seen.add(kind)
            chosen = trial
            break
        if chosen is None:
            return frames
        frames = chosen


def build_end_beat_cases():
    return [("end_beat_second", end_beat_case(16, False)), ("end_beat_first", end_beat_case(17, True))]


def write_cases(out, cases, index_name):
    rows = []
    for name, frames in cases:
        entries = model.pack(frames)
        if len(entries) > FIFO_ENTRIES:
            raise RuntimeError("%s needs %d entries" % (name, len(entries)))
        beats = model.trim(model.wire(frames))
        problems = model.check(beats, frames)
        if problems:
            raise RuntimeError("%s: %s" % (name, problems[0]))

        model.write_entries(os.path.join(out, name + "_in.hex"), entries)
        model.write_beats(os.path.join(out, name + "_out.hex"), beats)
        rate = model.line_rate(model.schedule(frames)) if len(frames) > 1 else 0.0
        rows.append((name, len(frames), len(entries), len(beats), rate))

    with open(os.path.join(out, index_name), "w") as handle:
        handle.write("# generated by model/gen_cases.py, do not edit\n")
        handle.write("# name frames entries beats line_rate_percent\n")
        for row in rows:
            handle.write("%s %d %d %d %.3f\n" % row)
    return rows


def main(argv=None):
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="write the case files of one port")
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)

    rows = write_cases(args.out, build_cases(), "index.txt")
    rows += write_cases(args.out, build_end_beat_cases(), "end_beat.txt")
    for row in rows:
        print("%-18s %3d frames %3d entries %4d beats %8.3f %%" % row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
