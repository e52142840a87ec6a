# Layout picture
#
# Draws the boxes that flow/picture.tcl lists, one colour per unit, and
# writes a PNG: python3 flow/picture.py BOXES.txt PICTURE.png [WIDTH]
import struct
import sys
import zlib

import numpy

PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
           (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (57, 59, 121),
           (99, 121, 57), (140, 109, 49), (132, 60, 57), (107, 110, 207)]
FIXED = {"macro": (90, 90, 90), "tap": (200, 200, 200), "other": (160, 160, 160), "pin": (208, 0, 0)}


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(boxes_path, out_path, width=800):
    boxes = []
    with open(boxes_path) as handle:
        for line in handle:
            group, *numbers = line.split()
            boxes.append((group, *(float(value) for value in numbers)))
    _, x0, y0, x1, y1 = next(box for box in boxes if box[0] == "die")
    scale = (width - 1) / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    # Give each unit its colour in order of first appearance
    colours = dict(FIXED)
    units = [group for group, *_ in boxes if group not in colours and group != "die"]
    for group in dict.fromkeys(units):
        colours[group] = PALETTE[len([g for g in colours if g not in FIXED]) % len(PALETTE)]

    # Paint macros and taps first, cells over them, pins last
    rank = {"macro": 0, "tap": 1, "pin": 3}
    for group, bx0, by0, bx1, by1 in sorted(boxes, key=lambda box: rank.get(box[0], 2)):
        if group == "die":
            continue
        left = int((bx0 - x0) * scale)
        right = max(left + 1, int((bx1 - x0) * scale))
        top = height - max(1, int((by1 - y0) * scale))
        bottom = height - int((by0 - y0) * scale)
        pixels[max(0, top):max(top + 1, bottom), max(0, left):right] = colours[group]
        if group == "macro":
            pixels[max(0, top):bottom, [max(0, left), min(width - 1, right - 1)]] = (0, 0, 0)
            pixels[[max(0, top), min(height - 1, bottom - 1)], max(0, left):right] = (0, 0, 0)

    # Frame the die
    pixels[[0, height - 1], :] = (0, 0, 0)
    pixels[:, [0, width - 1]] = (0, 0, 0)
    write_png(out_path, pixels)
    legend = ", ".join(f"{group} {colours[group]}" for group in dict.fromkeys(g for g, *_ in boxes if g != "die"))
    print(f"picture: {out_path} ({width} x {height}); {legend}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 800)
