#!/usr/bin/env python3
"""Placement picture from a dump of scripts/placement_dump.tcl."""
import struct
import sys
import zlib

# Palette: background, cells, macros, edited cells, die edge
COLOURS = [(0, 0, 0), (150, 150, 150), (70, 110, 200), (230, 40, 40), (255, 255, 255)]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width:(y + 1) * width]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    palette = b"".join(bytes(colour) for colour in COLOURS)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    dump, path = sys.argv[1], sys.argv[2]
    size = int(sys.argv[3]) if len(sys.argv) > 3 else 320
    boxes = []
    with open(dump) as lines:
        for line in lines:
            kind, *numbers = line.split()
            boxes.append((kind, [int(number) for number in numbers]))
    die = next(numbers for kind, numbers in boxes if kind == "die")
    scale = max(die[2] - die[0], die[3] - die[1]) / (size - 1)
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = bytearray(width * height)

    def fill(numbers, colour, outline=False, grow=0):
        x0 = max(0, int((numbers[0] - die[0]) / scale) - grow)
        x1 = min(width - 1, int((numbers[2] - die[0]) / scale) + grow)
        y0 = max(0, height - 1 - min(height - 1, int((numbers[3] - die[1]) / scale)) - grow)
        y1 = min(height - 1, height - 1 - int((numbers[1] - die[1]) / scale) + grow)
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if not outline or y in (y0, y1) or x in (x0, x1):
                    pixels[y * width + x] = colour

    # Draw cells first, then macros, then edited cells two pixels larger
    for kind, colour, outline, grow in (("cell", 1, False, 0), ("macro", 2, True, 0), ("edit", 3, False, 2)):
        for box_kind, numbers in boxes:
            if box_kind == kind:
                fill(numbers, colour, outline, grow)
    fill(die, 4, outline=True)
    write_png(path, pixels, width, height)
    print(f"placement_picture: wrote {path} ({width} x {height})")


if __name__ == "__main__":
    main()
