#!/usr/bin/env python3
# Generates tests/cases/tile/tile_cycles.txt, the cycle-by-cycle stimulus and
# expected candidates of the rti_tile unit testbench, from model/rti_model.py.
# Run it again after a model change, or with --check to compare the file.

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

from rti_model import (INVALID, RAY_ONE, TriangleLoad, edge_inside,  # noqa: E402
                       setup_triangle, tile_evaluate, to_signed)

OUTPUT = REPOSITORY / "tests" / "cases" / "tile" / "tile_cycles.txt"
SEED = 7411
LATENCY = 6
OPEN_EDGE = [0, 0, 1]
UNIT_PLANE = [0, 0, 1 << 14]
WORD_BITS = 201


def in_range(value, bits):
    return to_signed(value, bits) == value


def check_load(load):
    coefficients = [c for edge in load.edges for c in edge] + load.plane
    assert all(in_range(c, 16) for c in coefficients), load
    assert in_range(load.depth_exponent, 8), load


def edge_value(edge, u, v):
    return edge[0] * u + edge[1] * v + edge[2] * RAY_ONE


class TileCycles:
    """Cycle model of the tile's banks and pipeline, writing one line a cycle."""

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.known = False
        self.active = 0
        self.banks = [INVALID, INVALID]
        self.pipeline = [None] * LATENCY
        self.section_name = None
        self.counts = {}
        self.cases = Counter()

    def section(self, name):
        self.section_name = name
        self.counts[name] = {"cycles": 0, "candidates": 0, "hits": 0}
        self.lines.append(f"S {name}")

    def classify(self, triangle, u, v):
        if not triangle.valid:
            self.cases["invalid triangle"] += 1
            return
        for edge in triangle.edges:
            if edge == [0, 0, 0]:
                self.cases["all-zero edge"] += 1
            elif edge_value(edge, u, v) == 0:
                inside = edge_inside(edge, u, v)
                self.cases["on edge, inside" if inside else "on edge, outside"] += 1
        total = edge_value(triangle.plane, u, v)
        if total <= 0:
            self.cases["plane sum <= 0"] += 1
            return
        exponent = total.bit_length() - 1 + triangle.depth_exponent
        if exponent >= 32:
            self.cases["depth saturated"] += 1
        elif exponent <= 0:
            self.cases["depth flushed"] += 1
        else:
            self.cases["depth in range"] += 1

    def idle(self):
        return all(stage is None for stage in self.pipeline)

    def cycle(self, rst_n=1, clk_en=1, scan_en=0, ray=None, swap=False, load=None):
        rng = self.rng
        counts = self.counts[self.section_name]
        counts["cycles"] += 1

        # Expected candidate of this cycle
        if not self.known:
            expect, hit, depth = 2, 0, 0
        elif self.pipeline[-1] is None:
            expect, hit, depth = 0, 0, 0
        else:
            u, v, triangle = self.pipeline[-1]
            hit, depth = tile_evaluate(triangle, u, v)
            expect = 1
            counts["candidates"] += 1
            counts["hits"] += int(hit)
            self.classify(triangle, u, v)

        # Drive idle inputs with junk that the tile must ignore
        if ray is None:
            u_bits, v_bits = rng.getrandbits(16), rng.getrandbits(16)
            swap_bit = rng.getrandbits(1)
        else:
            u_bits, v_bits = ray[0] & 0xFFFF, ray[1] & 0xFFFF
            swap_bit = int(swap)
        if load is not None:
            check_load(load)
            data = load.word()
        elif rng.random() < 0.1:
            data = rng.getrandbits(WORD_BITS)
        else:
            data = 0

        self.lines.append(
            f"C {rst_n} {clk_en} {scan_en} {int(ray is not None)} {swap_bit} "
            f"{u_bits:04x} {v_bits:04x} {int(load is not None)} {data:x} "
            f"{expect} {int(hit)} {depth:06x}")

        # Advance at the edge if the root gate lets it through
        clocked = clk_en or scan_en
        if not rst_n:
            assert clocked, "reset needs a running clock"
        if not clocked:
            assert self.idle(), "clock gated with rays in flight"
            return
        if not rst_n:
            self.known = True
            self.active = 0
            self.banks = [INVALID, INVALID]
            self.pipeline = [None] * LATENCY
            return
        stage4 = self.pipeline[0]
        stage5 = None
        if stage4 is not None:
            stage5 = (stage4[0], stage4[1], self.banks[self.active])
        self.pipeline = [ray, stage5] + self.pipeline[1:-1]
        if ray is not None and swap:
            self.active ^= 1
        if load is not None:
            self.banks[self.active ^ 1] = load

    def drain(self, clk_en=1, scan_en=0):
        while not self.idle():
            self.cycle(clk_en=clk_en, scan_en=scan_en)


def stream(model, batches, rng, bubble=0.05, same_cycle=0.3, decoy=0.1,
           skip_load=0.0, clk_en=1, scan_en=0):
    """Loads and broadcasts batches back to back, one load ahead."""
    if not batches:
        return
    model.cycle(clk_en=clk_en, scan_en=scan_en, load=batches[0][0])
    for number, (_, rays) in enumerate(batches):
        # Lay out this batch's rays with random bubbles
        slots = []
        for index, ray in enumerate(rays):
            while index > 0 and rng.random() < bubble:
                slots.append(None)
            slots.append(ray)
        # Place the next triangle's load in this batch's window
        loads = [None] * len(slots)
        if number + 1 < len(batches) and rng.random() >= skip_load:
            following = batches[number + 1][0]
            if rng.random() < same_cycle:
                position = 0
            else:
                position = rng.randrange(len(slots))
            loads[position] = following
            if position > 0 and rng.random() < decoy:
                loads[rng.randrange(position)] = random_load(rng)
        for index, ray in enumerate(slots):
            model.cycle(clk_en=clk_en, scan_en=scan_en, ray=ray,
                        swap=(index == 0), load=loads[index])


def random_load(rng):
    edges = [[rng.randint(-32768, 32767) for _ in range(3)] for _ in range(3)]
    plane = [rng.randint(-32768, 32767) for _ in range(3)]
    return TriangleLoad(True, edges, plane, rng.randint(-40, 10))


def clamp16(value):
    return max(-32768, min(32767, value))


def rays_on_line(edge, count, rng, attempts=4000):
    """Rays with A*u + B*v + C*4096 == 0 exactly."""
    a, b, c = edge
    found = []
    for _ in range(attempts):
        if len(found) >= count:
            break
        shift = rng.randrange(16)
        if b != 0:
            u = (rng.randint(-32768, 32767) >> shift) << shift
            numerator = -c * RAY_ONE - a * u
            if numerator % b == 0:
                v = numerator // b
                if in_range(v, 16):
                    found.append((u, v))
        elif a != 0:
            v = (rng.randint(-32768, 32767) >> shift) << shift
            numerator = -c * RAY_ONE
            if numerator % a == 0 and in_range(numerator // a, 16):
                found.append((numerator // a, v))
    return found


def random_rays(count, rng):
    rays = []
    for _ in range(count):
        shift = rng.choice([0, 0, 4, 8, 12])
        rays.append((rng.randint(-32768, 32767) >> shift,
                     rng.randint(-32768, 32767) >> shift))
    return rays


def edge_batches(rng):
    batches = []

    # Power-of-two coefficients, negative, on every position
    for power in range(16):
        coefficient = -(1 << power)
        for position in range(3):
            edge = [rng.randint(-4096, 4096) for _ in range(3)]
            edge[position] = coefficient
            rays = rays_on_line(edge, 10, rng) + random_rays(6, rng)
            load = TriangleLoad(True, [edge, OPEN_EDGE, OPEN_EDGE], UNIT_PLANE, 0)
            batches.append((load, rays))

    # Shared edge loaded both ways: exactly one side owns the line
    for power in range(15):
        edge = [-(1 << power), rng.randint(-32767, 32767), rng.randint(-32767, 32767)]
        rng.shuffle(edge)
        negated = [-c for c in edge]
        rays = rays_on_line(edge, 12, rng) + random_rays(4, rng)
        for sign_edge, slot in ((edge, 0), (negated, 2)):
            edges = [OPEN_EDGE, OPEN_EDGE, OPEN_EDGE]
            edges[slot] = sign_edge
            batches.append((TriangleLoad(True, edges, UNIT_PLANE, 0), rays))

    # Zero rule: the first nonzero coefficient decides
    zero_edges = [
        [5, 0, 0], [-5, 0, 0], [0, 7, 0], [0, -7, 0], [0, 0, 3], [0, 0, -3],
        [0, 0, 0], [1, -1, 0], [-1, 1, 0], [0, 4096, -4096], [0, -4096, 4096],
        [-32768, 0, 0], [32767, 0, 0], [0, -32768, 0], [0, 0, -32768],
        [4096, 4096, -8], [-4096, -4096, 8],
    ]
    for edge in zero_edges:
        rays = [(0, 0), (0, 1), (1, 0), (0, -1), (-1, 0), (4096, -4096),
                (-32768, 0), (0, -32768), (32767, 32767)]
        rays += rays_on_line(edge, 8, rng)
        for slot in range(3):
            edges = [OPEN_EDGE, OPEN_EDGE, OPEN_EDGE]
            edges[slot] = edge
            batches.append((TriangleLoad(True, edges, UNIT_PLANE, 0), rays))

    # Extreme products and sums
    extremes = [-32768, -32767, -1, 0, 1, 32767]
    for a in extremes:
        for b in extremes:
            edge = [a, b, rng.choice([-32768, 32767, 0])]
            rays = [(u, v) for u in (-32768, 32767) for v in (-32768, 32767)]
            batches.append((TriangleLoad(True, [edge, OPEN_EDGE, OPEN_EDGE],
                                         [a, b, 32767], -20), rays))
    return batches


def depth_batches(rng):
    batches = []
    edges = [OPEN_EDGE, OPEN_EDGE, OPEN_EDGE]

    # Exponent boundaries on a constant plane
    for constant in (1, 2, 3, 255, 4096, 12345, 32767):
        position = constant.bit_length() - 1 + 12
        for exponent in (-128, -position - 1, -position, 1 - position,
                         2 - position, 30 - position, 31 - position,
                         32 - position, 33 - position, 127):
            if not in_range(exponent, 8):
                continue
            load = TriangleLoad(True, edges, [0, 0, constant], exponent)
            batches.append((load, random_rays(3, rng)))

    # Plane sums around zero, and the widest positive sum
    for _ in range(24):
        plane = [rng.randint(-32768, 32767) for _ in range(3)]
        rays = rays_on_line(plane, 6, rng) + random_rays(6, rng)
        for u, v in rays_on_line(plane, 3, rng):
            rays += [(u + 1, v), (u - 1, v), (u, v + 1), (u, v - 1)]
        rays = [(clamp16(u), clamp16(v)) for u, v in rays]
        batches.append((TriangleLoad(True, edges, plane, rng.randint(-40, 20)), rays))
    widest = TriangleLoad(True, edges, [-32768, -32768, 32767], -2)
    batches.append((widest, [(-32768, -32768), (-32768, 32767), (32767, -32768),
                             (-1, -1), (0, 0)]))

    # Far triangles a few depth steps apart
    for depth in (40000, 40040, 40041, 65535, 1):
        vertices = [(-60000, -60000, depth), (60000, -60000, depth), (0, 60000, depth)]
        load, _ = setup_triangle(vertices, (0, 1, 2), False, None)
        batches.append((load, [(0, 0), (1, 1), (-100, 50), (4096, -4096)]))

    # Short and long sums against every exponent range
    for _ in range(40):
        scale = rng.randrange(16)
        plane = [rng.randint(-32768, 32767) >> scale for _ in range(3)]
        exponent = rng.randint(-128, 127)
        batches.append((TriangleLoad(True, edges, plane, exponent),
                        random_rays(rng.randint(1, 8), rng)))
    for _ in range(40):
        plane = [rng.randint(-32768, 32767) for _ in range(3)]
        batches.append((TriangleLoad(True, edges, plane, rng.randint(-32, 0)),
                        random_rays(rng.randint(4, 12), rng)))
    return batches


def invalid_batches(rng):
    batches = []
    rays = random_rays(8, rng) + [(0, 0)]

    # Valid bit low on a triangle that would otherwise hit
    batches.append((TriangleLoad(False, [OPEN_EDGE] * 3, UNIT_PLANE, 0), rays))
    batches.append((TriangleLoad(False, [[1, 1, 1]] * 3, [1, 1, 32767], 5), rays))

    # Degenerate: collinear vertices and a fetch past the cluster
    for _ in range(6):
        base = [rng.randint(-20000, 20000) for _ in range(3)]
        step = [rng.randint(-3000, 3000) for _ in range(3)]
        vertices = [tuple(base[i] + k * step[i] for i in range(3)) for k in range(3)]
        load, _ = setup_triangle(vertices, (0, 1, 2), False, None)
        assert not load.valid
        batches.append((load, rays))
    vertices = [(100, 50, 4000), (-300, 20, 4000), (0, -400, 4000)]
    load, _ = setup_triangle(vertices, (0, 1, 3), False, None)
    assert not load.valid
    batches.append((load, rays))

    # An all-zero edge never lets a ray in
    for slot in range(3):
        edges = [OPEN_EDGE, OPEN_EDGE, OPEN_EDGE]
        edges[slot] = [0, 0, 0]
        batches.append((TriangleLoad(True, edges, UNIT_PLANE, 0), rays))
    return batches


def random_vertex(rng, kind):
    limit = 65535
    if kind == "small":
        return tuple(rng.randint(-64, 64) for _ in range(3))
    if kind == "wide":
        return tuple(rng.randint(-limit, limit) for _ in range(3))
    if kind == "behind":
        depth = rng.randint(-limit, 0)
    elif kind == "near":
        depth = rng.choice([-2, -1, 0, 1, 2, 3])
    else:
        depth = rng.randint(1, limit)
    spread = max(abs(depth), 64) * 6
    x = max(-limit, min(limit, rng.randint(-spread, spread)))
    y = max(-limit, min(limit, rng.randint(-spread, spread)))
    return (x, y, depth)


def aimed_rays(vertices, count, rng):
    """Rays toward points of the triangle, its edges and vertices."""
    rays = []
    for _ in range(count):
        weights = [rng.random() for _ in range(3)]
        if rng.random() < 0.3:
            weights[rng.randrange(3)] = 0.0
        total = sum(weights) or 1.0
        point = [sum(weights[k] * vertices[k][i] for k in range(3)) / total
                 for i in range(3)]
        if point[2] <= 0:
            continue
        u = round(point[0] * RAY_ONE / point[2]) + rng.choice([0, 0, 0, -1, 1])
        v = round(point[1] * RAY_ONE / point[2]) + rng.choice([0, 0, 0, -1, 1])
        rays.append((clamp16(u), clamp16(v)))
    return rays


def triangle_batches(rng, fans):
    batches = []
    kinds = ["front", "front", "front", "front", "wide", "small", "behind", "near"]
    for _ in range(fans):
        # Fan around one vertex, each triangle sharing its edge0 with the next
        count = rng.randint(3, 7)
        vertices = [random_vertex(rng, rng.choice(kinds)) for _ in range(count + 2)]
        previous = None
        for number in range(count):
            if number == 0:
                indices = (0, 1, 2)
            else:
                indices = (number + 1, 1, number + 2)
            shared = number > 0 and rng.random() < 0.8
            load, previous = setup_triangle(vertices, indices, shared, previous)
            corners = [vertices[i] for i in indices]
            rays = aimed_rays(corners, rng.randint(6, 20), rng)
            rays += random_rays(rng.randint(1, 4), rng)
            if load.valid:
                for edge in load.edges:
                    rays += rays_on_line(edge, 2, rng, attempts=400)
            rng.shuffle(rays)
            batches.append((load, rays[:32] or [(0, 0)]))
    return batches


def build(rng):
    model = TileCycles(rng)

    # Power-up reset
    model.section("power-up-reset")
    for _ in range(4):
        model.cycle(rst_n=0)
    for _ in range(2):
        model.cycle(ray=(0, 0), swap=True)
    model.drain()

    model.section("directed-edges")
    stream(model, edge_batches(rng), rng)

    model.section("directed-depth")
    stream(model, depth_batches(rng), rng)

    model.section("invalid-and-degenerate")
    stream(model, invalid_batches(rng), rng)

    # Single-ray batches force every load into its swap cycle
    model.section("load-with-swap")
    batches = [(load, rays[:1]) for load, rays in triangle_batches(rng, 12)]
    stream(model, batches, rng, bubble=0.0)

    # Swaps without a load in between return to the older triangle
    model.section("swap-without-load")
    stream(model, triangle_batches(rng, 6), rng, skip_load=0.5)

    # Gated idle keeps both banks and ignores the ports
    model.section("gated-idle")
    batches = triangle_batches(rng, 2)
    stream(model, batches[:-1], rng)
    model.cycle(load=batches[-1][0])
    model.drain()
    for _ in range(12):
        junk = random_load(rng) if rng.random() < 0.5 else None
        model.cycle(clk_en=0, ray=(rng.getrandbits(15), rng.getrandbits(15)),
                    swap=rng.random() < 0.5, load=junk)
    for index, ray in enumerate(batches[-1][1]):
        model.cycle(ray=ray, swap=(index == 0))
    model.drain()

    # Scan enable opens the root gate on its own
    model.section("scan-enable-clock")
    stream(model, triangle_batches(rng, 2), rng, clk_en=0, scan_en=1)
    model.drain(clk_en=0, scan_en=1)

    # Reset with rays in flight and both banks holding a hitting triangle
    model.section("reset-mid-stream")
    hits = TriangleLoad(True, [OPEN_EDGE] * 3, UNIT_PLANE, 0)
    stream(model, [(hits, random_rays(5, rng)), (hits, random_rays(5, rng)),
                   (hits, random_rays(3, rng))], rng, same_cycle=0.0)
    model.cycle(ray=(1, 1), load=hits)
    assert not model.idle() and all(bank.valid for bank in model.banks)
    for _ in range(3):
        model.cycle(rst_n=0, ray=(1, 1), swap=True, load=hits)

    # Expect misses until a load after reset is swapped in
    for _ in range(3):
        model.cycle(ray=(2, 2))
    model.cycle(ray=(3, 3), swap=True)
    model.cycle(load=hits)
    model.cycle(ray=(4, 4))
    model.cycle(ray=(5, 5), swap=True)
    model.cycle(ray=(6, 6))
    model.drain()

    model.section("random-triangles")
    stream(model, triangle_batches(rng, 90), rng, bubble=0.03, same_cycle=0.2)
    model.drain()

    return model


def render(model):
    header = ["# Generated by tests/cases/gen_tile_vectors.py from model/rti_model.py, do not edit.",
              "# S name | C rst_n clk_en scan_en bcast_valid bcast_swap bcast_u bcast_v"
              " load_valid load_data expect cand_hit cand_depth",
              "# expect: 0 no candidate (hit and depth 0), 1 candidate, 2 not checked"]
    cycles = sum(1 for line in model.lines if line.startswith("C "))
    return "\n".join(header + model.lines + [f"E {cycles}"]) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Generate the rti_tile unit test vectors.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the file in the tree instead of writing it")
    arguments = parser.parse_args()

    model = build(random.Random(SEED))
    text = render(model)
    for name, counts in model.counts.items():
        print(f"{name:24s} {counts['cycles']:6d} cycles {counts['candidates']:6d} "
              f"candidates {counts['hits']:6d} hits")
    for name, count in sorted(model.cases.items()):
        print(f"  {name:22s} {count:6d}")

    if arguments.check:
        if not OUTPUT.is_file() or OUTPUT.read_text() != text:
            print(f"FAIL {OUTPUT.relative_to(REPOSITORY)} differs from the generator")
            return 1
        print(f"PASS {OUTPUT.relative_to(REPOSITORY)} is up to date")
        return 0
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    OUTPUT.write_text(text)
    print(f"wrote {OUTPUT.relative_to(REPOSITORY)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
