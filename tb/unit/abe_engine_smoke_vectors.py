#!/usr/bin/env python3
"""Vectors for the engine smoke test, computed with the reference model.

Arguments: folder, number of row passes, seed, and "uniform" for 64-key rows
only or "sink" for 64-key rows all flagged, mostly of head 0. Writes into
the folder:
  beats.hex     one score beat a line: {release, sink, last, head, tag, data}
  expected.hex  one dS beat a line: {last, data}
  stats.hex     one row-statistics transfer a line: {tag, D, L}, in order of first use
  sink.hex      one head a line: {s, initial g, final g}
  counts.hex    number of beats, statistics transfers and heads
  merge.hex     for an APB write to head 0 in the middle of the stream, the
                final g of head 0 for each possible place of the write among
                head 0's updates: first for a write of g, then of s
"""

import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import abe_model  # noqa: E402

HEADS = 4
NEG_INF = 0xFF800000

# Values that the bench writes over APB in the middle of the stream
MERGE_G = 0x40490FDB
MERGE_S = 0x3FC00000


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def main():
    folder = sys.argv[1]
    rows = int(sys.argv[2]) if len(sys.argv) > 2 else 200
    random.seed(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    mode = sys.argv[4] if len(sys.argv) > 4 else "mixed"
    uniform = mode in ("uniform", "sink")
    os.makedirs(folder, exist_ok=True)

    # Passes of rows: a tag is used by one to three passes, the last releases it
    stats = []
    passes = []
    live = {}
    free_tags = list(range(256))
    random.shuffle(free_tags)
    while len(passes) < rows:
        if live and random.random() < 0.4:
            tag = random.choice(sorted(live))
        else:
            tag = free_tags.pop(0)
            entry = (bits(random.uniform(-4.0, 12.0)), bits(random.uniform(-1.0, 1.0)),
                     random.randint(1, 3))
            live[tag] = list(entry)
            stats.append((tag, entry[0], entry[1]))
        l, d, remaining = live[tag]
        remaining -= 1
        release = remaining == 0
        if release:
            del live[tag]
            free_tags.append(tag)
        else:
            live[tag][2] = remaining
        length = 4 if uniform else random.choice([4, 4, 4, 4, 4, 1, 2, 8])
        sink = mode == "sink" or random.random() < 0.5
        head = 0 if mode == "sink" and random.random() < 0.8 else random.randrange(HEADS)
        passes.append((tag, l, d, release, sink, head, length))
    # Close the tags still open so that every entry is released
    for tag, (l, d, _) in sorted(live.items()):
        passes.append((tag, l, d, True, False, 0, 4))

    # Sink store: s and g of each head
    sink_s = [bits(random.uniform(-3.0, 5.0)) for _ in range(HEADS)]
    sink_g = [bits(random.uniform(-1.0, 1.0)) for _ in range(HEADS)]
    initial_g = list(sink_g)

    beat_lines = []
    expected_lines = []
    head0_rows = [(l, d) for tag, l, d, release, sink, head, length in passes if sink and head == 0]
    for tag, l, d, release, sink, head, length in passes:
        if sink:
            sink_g[head] = abe_model.sink_update(sink_s[head], l, d, sink_g[head])
        for index in range(length):
            last = index == length - 1
            scores = []
            for _ in range(16):
                if random.random() < 0.05:
                    scores.append(NEG_INF)
                else:
                    scores.append(bits(struct.unpack("<f", struct.pack("<I", l))[0]
                                       + random.uniform(-20.0, 1.0)))
            dps = [bits(random.uniform(-2.0, 2.0)) for _ in range(16)]
            data = 0
            for column in range(16):
                data |= scores[column] << (32 * column)
                data |= dps[column] << (512 + 32 * column)
            word = (int(release) << 1041) | (int(sink) << 1040) | (int(last) << 1039)
            word |= (head << 1032) | (tag << 1024) | data
            beat_lines.append(f"{word:0261x}")
            ds = abe_model.pack_beat(abe_model.beat(scores, dps, l, d))
            expected_lines.append(f"{(int(last) << 256) | ds:065x}")

    with open(os.path.join(folder, "beats.hex"), "w") as handle:
        handle.write("\n".join(beat_lines) + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        handle.write("\n".join(expected_lines) + "\n")
    with open(os.path.join(folder, "stats.hex"), "w") as handle:
        for tag, l, d in stats:
            handle.write(f"{(tag << 64) | (d << 32) | l:018x}\n")
    with open(os.path.join(folder, "sink.hex"), "w") as handle:
        for head in range(HEADS):
            handle.write(f"{(sink_s[head] << 64) | (initial_g[head] << 32) | sink_g[head]:024x}\n")
    # An APB write to head 0 lands after the first k of its updates
    merge_lines = []
    for k in range(len(head0_rows) + 1):
        partial = MERGE_G
        for l, d in head0_rows[k:]:
            partial = abe_model.sink_update(sink_s[0], l, d, partial)
        merge_lines.append(f"{partial:08x}")
    for k in range(len(head0_rows) + 1):
        partial = initial_g[0]
        for index, (l, d) in enumerate(head0_rows):
            logit = sink_s[0] if index < k else MERGE_S
            partial = abe_model.sink_update(logit, l, d, partial)
        merge_lines.append(f"{partial:08x}")
    with open(os.path.join(folder, "merge.hex"), "w") as handle:
        handle.write("\n".join(merge_lines) + "\n")

    with open(os.path.join(folder, "counts.hex"), "w") as handle:
        handle.write(f"{len(beat_lines):08x}\n{len(stats):08x}\n{HEADS:08x}\n{len(head0_rows) + 1:08x}\n")


if __name__ == "__main__":
    main()
