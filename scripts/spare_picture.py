#!/usr/bin/env python3
"""Mark the spare-cell groups of a DEF on a picture of the same layout"""
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"spare_picture: {path} is not a PNG file")
    position = 8
    pixels = b""
    while position < len(data):
        length = struct.unpack(">I", data[position:position + 4])[0]
        kind = data[position + 4:position + 8]
        chunk = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", chunk)
        elif kind == b"IDAT":
            pixels += chunk
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit(f"spare_picture: {path} is not an 8-bit RGB or RGBA picture")
    step = 3 if color == 2 else 4
    raw = zlib.decompress(pixels)
    stride = width * step
    rows = []
    previous = bytearray(stride)
    at = 0
    for _ in range(height):
        kind = raw[at]
        line = bytearray(raw[at + 1:at + 1 + stride])
        at += 1 + stride
        for i in range(stride):
            left = line[i - step] if i >= step else 0
            up = previous[i]
            corner = previous[i - step] if i >= step else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                nearest = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))[2]
                line[i] = (line[i] + nearest) & 255
        rows.append(line)
        previous = line
    return width, height, color, step, rows


def write_png(path, width, height, color, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--picture", required=True, help="picture of the whole die, as drawn from the DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--size", type=int, default=5, help="half width of a group's mark, in pixels")
    options = parser.parse_args()

    text = open(options.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"spare_picture: {options.def_path} has no units or die area")
    x0, y0, x1, y1 = map(int, die.groups())
    groups = defaultdict(list)
    for match in re.finditer(r"^\s*- (spare_\S+?_\d+)_\S+ \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        groups[match.group(1)].append((int(match.group(2)), int(match.group(3))))
    if not groups:
        sys.exit(f"spare_picture: {options.def_path} holds no spare cell")

    width, height, color, step, rows = read_png(options.picture)
    lit = [x for x in range(width) if any(rows[y][x * step:x * step + 3] != b"\x00\x00\x00" for y in range(0, height, 4))]
    high = [y for y in range(height) if any(rows[y][x * step:x * step + 3] != b"\x00\x00\x00" for x in range(0, width, 4))]
    if not lit or not high:
        sys.exit(f"spare_picture: {options.picture} is blank")
    left, right, top, bottom = lit[0], lit[-1], high[0], high[-1]

    for places in groups.values():
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        px = round(left + (x - x0) / (x1 - x0) * (right - left))
        py = round(bottom - (y - y0) / (y1 - y0) * (bottom - top))
        for dy in range(-options.size, options.size + 1):
            for dx in range(-options.size, options.size + 1):
                if max(abs(dx), abs(dy)) < options.size - 1:
                    continue
                if 0 <= px + dx < width and 0 <= py + dy < height:
                    at = (px + dx) * step
                    rows[py + dy][at:at + 3] = b"\xff\x20\x20"
                    if step == 4:
                        rows[py + dy][at + 3] = 255
    write_png(options.output, width, height, color, rows)
    print(f"{len(groups)} spare groups marked on {options.output}")


if __name__ == "__main__":
    main()
