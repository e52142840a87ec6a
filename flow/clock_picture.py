# Clock tree picture
#
# Draws the tree's wires that flow/clock_tree_top.tcl lists, each coloured by
# its driver's arrival from blue (earliest) to red (latest), over the macros,
# with a dot for each flop and a square for each block's clock pin:
# python3 flow/clock_picture.py TREE.txt PICTURE.png [WIDTH]
import sys

import numpy

from picture import write_png


def colour(time, first, last):
    share = 0.0 if last <= first else min(1.0, max(0.0, (time - first) / (last - first)))
    return (int(255 * share), int(80 * (1 - abs(2 * share - 1))), int(255 * (1 - share)))


def main(tree_path, out_path, width=800):
    macros, wires = [], []
    with open(tree_path) as handle:
        for line in handle:
            kind, *numbers = line.split()
            values = [float(value) for value in numbers]
            if kind == "die":
                x0, y0, x1, y1 = values
            elif kind == "macro":
                macros.append(values)
            else:
                wires.append((kind, *values))
    scale = (width - 1) / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def point(x, y):
        return int((x - x0) * scale), height - 1 - int((y - y0) * scale)

    # Shade the macros
    for bx0, by0, bx1, by1 in macros:
        left, bottom = point(bx0, by0)
        right, top = point(bx1, by1)
        pixels[max(0, top):bottom + 1, max(0, left):right + 1] = (225, 225, 225)

    # Draw the wires, latest last, as Manhattan pairs of segments
    times = [wire[5] for wire in wires if wire[5] > 0]
    first, last = (min(times), max(times)) if times else (0.0, 1.0)
    for kind, wx0, wy0, wx1, wy1, time in sorted(wires, key=lambda wire: wire[5]):
        (px0, py0), (px1, py1) = point(wx0, wy0), point(wx1, wy1)
        shade = colour(time, first, last)
        if kind == "flop":
            pixels[py1, px1] = shade
            continue
        pixels[py0, min(px0, px1):max(px0, px1) + 1] = shade
        pixels[min(py0, py1):max(py0, py1) + 1, px1] = shade
        if kind == "block":
            pixels[max(0, py1 - 2):py1 + 3, max(0, px1 - 2):px1 + 3] = shade

    pixels[[0, height - 1], :] = (0, 0, 0)
    pixels[:, [0, width - 1]] = (0, 0, 0)
    write_png(out_path, pixels)
    print(f"clock picture: {out_path} ({width} x {height}), drivers at {first:.1f} to {last:.1f} ps, blue to red")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 800)
