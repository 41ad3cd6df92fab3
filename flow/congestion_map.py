#!/usr/bin/env python3
# =============================================================================
# congestion_map.py : overflow map from a global route report
# =============================================================================

import argparse
import collections
import re
import struct
import zlib

GCELL = 6.9
SCALE = 2


def read_overflow(path):
    """Overflow per gcell, from the router's congestion report."""
    pattern = re.compile(
        r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*\n\s*"
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    cells = collections.Counter()
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            x0, y0, x1, y1 = (float(value) for value in match.groups()[3:])
            cells[(int((x0 + x1) / 2 / GCELL), int((y0 + y1) / 2 / GCELL))] += int(match.group(3))
    return cells


def read_macros(path):
    """Macro outlines from the Tcl sizes written by outline.py."""
    with open(path) as handle:
        text = handle.read()
    die = [float(value) for value in re.search(r"variable die\s+\{([^}]*)\}", text).group(1).split()]
    probe_w, probe_h = (float(value) for value in
                        re.search(r"variable probe_size\s+\{([^}]*)\}", text).group(1).split())
    probe_x, probe_y = (float(value) for value in
                        re.search(r"variable probe_slot\s+\{([^}]*)\}", text).group(1).split()[:2])
    boxes = [(probe_x, probe_y, probe_x + probe_w, probe_y + probe_h)]
    for slot in re.findall(r"\{\d ([\d.]+) ([\d.]+) \w+ ([\d.]+) ([\d.]+)\}", text):
        x, y, width, height = (float(value) for value in slot)
        boxes.append((x, y, x + width, y + height))
    return die, boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(overflow):
    # 1 track over in a gcell is yellow, 4 or more is red
    if overflow <= 0:
        return (24, 24, 24)
    level = min(overflow, 4) / 4.0
    return (255, int(230 * (1 - level)), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("sizes")
    parser.add_argument("picture")
    args = parser.parse_args()

    overflow = read_overflow(args.report)
    die, boxes = read_macros(args.sizes)
    columns = int(die[2] / GCELL) + 1
    rows = int(die[3] / GCELL) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(width * height * 3)

    for column in range(columns):
        for row in range(rows):
            rgb = colour(overflow.get((column, row), 0))
            for dx in range(SCALE):
                for dy in range(SCALE):
                    x = column * SCALE + dx
                    y = height - 1 - (row * SCALE + dy)
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)

    # Macro outlines in light blue
    for x0, y0, x1, y1 in boxes:
        left, right = int(x0 / GCELL * SCALE), int(x1 / GCELL * SCALE)
        bottom, top = int(y0 / GCELL * SCALE), int(y1 / GCELL * SCALE)
        for x in range(left, min(right + 1, width)):
            for y in (bottom, top):
                offset = ((height - 1 - min(y, height - 1)) * width + x) * 3
                pixels[offset:offset + 3] = b"\x60\xb0\xff"
        for y in range(bottom, min(top + 1, height)):
            for x in (left, right):
                offset = ((height - 1 - y) * width + min(x, width - 1)) * 3
                pixels[offset:offset + 3] = b"\x60\xb0\xff"

    write_png(args.picture, width, height, pixels)
    total = sum(overflow.values())
    print(f"Overflow {total} tracks in {len(overflow)} gcells, map written to {args.picture}")


if __name__ == "__main__":
    main()
