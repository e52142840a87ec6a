"""Kickapoo-RTI reference model"""

from dataclasses import dataclass, field

MASK16 = (1 << 16) - 1
DEPTH_MAX = (1 << 24) - 1
FRACTION_BITS = 19
RAY_ONE = 4096


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_length(value):
    return abs(value).bit_length()


def truncate_toward_zero(value, shift):
    magnitude = abs(value) >> shift
    return -magnitude if value < 0 else magnitude


def normalize(coefficients):
    # share one shift so the largest magnitude fits in 15 bits
    largest = max(abs(c) for c in coefficients)
    shift = max(0, bit_length(largest) - 15)
    return [truncate_toward_zero(c, shift) for c in coefficients], shift


def project(point, origin, axis, negate):
    relative = [point[i] - origin[i] for i in range(3)]
    if axis == 0:
        frame = [relative[1], relative[2], relative[0]]
    elif axis == 1:
        frame = [relative[2], relative[0], relative[1]]
    else:
        frame = [relative[0], relative[1], relative[2]]
    if negate:
        frame[2] = -frame[2]
    return tuple(frame)


def cross(first, second):
    return (first[1] * second[2] - first[2] * second[1],
            first[2] * second[0] - first[0] * second[2],
            first[0] * second[1] - first[1] * second[0])


def reciprocal(determinant):
    # 18-bit reciprocal of the 20 leading bits of |det|, nearest even
    magnitude = abs(determinant)
    exponent = magnitude.bit_length() - 1
    if exponent >= 19:
        mantissa = magnitude >> (exponent - 19)
    else:
        mantissa = magnitude << (19 - exponent)
    quotient, remainder = divmod(1 << 36, mantissa)
    if 2 * remainder > mantissa or (2 * remainder == mantissa and quotient & 1):
        quotient += 1
    return quotient, exponent


@dataclass
class TriangleLoad:
    valid: bool
    edges: list = field(default_factory=lambda: [[0, 0, 0], [0, 0, 0], [0, 0, 0]])
    plane: list = field(default_factory=lambda: [0, 0, 0])
    depth_exponent: int = 0

    def word(self):
        """The 201-bit load word, as sent on load_data."""
        value = 0
        position = 0
        for coefficient in [c for edge in self.edges for c in edge] + self.plane:
            value |= (coefficient & MASK16) << position
            position += 16
        value |= (self.depth_exponent & 0xFF) << 192
        value |= int(self.valid) << 200
        return value


INVALID = TriangleLoad(False)


def setup_triangle(vertices, indices, shared, previous_edge0, bias_constant=0,
                   bias_slope=0, shadow=False):
    """Returns (load, raw edge e0) for one triangle of a cluster.

    vertices are the cluster's projected vertices; an index past the end
    fetches (0, 0, 0) and makes the triangle invalid.
    """
    count = len(vertices)
    fetched = [vertices[i] if i < count else (0, 0, 0) for i in indices]
    in_range = all(i < count for i in indices)
    v0, v1, v2 = fetched

    edge0 = cross(v1, v2)
    edge1 = cross(v2, v0)
    if shared and previous_edge0 is not None:
        edge2 = tuple(-c for c in previous_edge0)
    else:
        edge2 = cross(v0, v1)

    determinant = sum(v0[i] * edge0[i] for i in range(3))
    if not in_range or determinant == 0:
        return TriangleLoad(False), edge0

    sign = -1 if determinant < 0 else 1
    edges = []
    for edge in (edge0, edge1, edge2):
        oriented, _ = normalize([sign * c for c in edge])
        edges.append(oriented)

    normal = [edge0[i] + edge1[i] + edge2[i] for i in range(3)]
    inverse, exponent = reciprocal(determinant)
    plane, plane_shift = normalize([sign * n * inverse for n in normal])
    depth_exponent = plane_shift - exponent - 11

    if shadow:
        slope = ((abs(plane[0]) + abs(plane[1])) * bias_slope) >> 4
        plane[2] = max(-32767, plane[2] - bias_constant - slope)

    return TriangleLoad(True, edges, plane, depth_exponent), edge0


def edge_inside(edge, u, v):
    value = edge[0] * u + edge[1] * v + edge[2] * RAY_ONE
    if value != 0:
        return value > 0
    for coefficient in edge:
        if coefficient != 0:
            return coefficient > 0
    return False


def depth_code(plane, depth_exponent, u, v):
    total = plane[0] * u + plane[1] * v + plane[2] * RAY_ONE
    if total <= 0:
        return 0
    position = total.bit_length() - 1
    exponent = position + depth_exponent
    if exponent >= 32:
        return DEPTH_MAX
    if exponent <= 0:
        return 0
    if position >= FRACTION_BITS:
        fraction = total >> (position - FRACTION_BITS)
    else:
        fraction = total << (FRACTION_BITS - position)
    fraction &= (1 << FRACTION_BITS) - 1
    return (exponent << FRACTION_BITS) | fraction


def tile_evaluate(load, u, v):
    """Returns (hit, depth code) as the tile's candidate port gives them."""
    if not load.valid:
        return False, 0
    depth = depth_code(load.plane, load.depth_exponent, u, v)
    inside = all(edge_inside(edge, u, v) for edge in load.edges)
    if inside and depth != 0:
        return True, depth
    return False, 0


@dataclass
class Ray:
    u: int
    v: int
    bound: int = 0


@dataclass
class Group:
    tag: int
    rays: list
    origin: tuple = (0, 0, 0)
    axis: int = 2
    negate: bool = False
    shadow: bool = False
    count: int = None  # header's ray count; default len(rays)


@dataclass
class Cluster:
    tag: int
    cluster_id: int
    vertices: list  # world coordinates, 16-bit signed
    triangles: list  # (i0, i1, i2, shared)
    last: bool = True


def group_ray_count(group, rays_per_group):
    count = len(group.rays) if group.count is None else group.count
    return min(max(count, 1), rays_per_group)


def cluster_loads(cluster, group, bias_constant=0, bias_slope=0):
    projected = [project(p, group.origin, group.axis, group.negate)
                 for p in cluster.vertices]
    loads = []
    previous = None
    for number, (i0, i1, i2, shared) in enumerate(cluster.triangles):
        load, previous = setup_triangle(projected, (i0, i1, i2),
                                        shared and number > 0, previous,
                                        bias_constant, bias_slope, group.shadow)
        loads.append(load)
    return loads


def record_word(hit, tag, slot, cluster_id, triangle, depth):
    if not hit:
        cluster_id = triangle = depth = 0
    return ((int(hit) << 63) | ((tag & 0xFF) << 54) | ((slot & 0x3F) << 48)
            | ((cluster_id & MASK16) << 32) | ((triangle & 0xFF) << 24)
            | (depth & DEPTH_MAX))


def group_records(group, clusters, rays_per_group, bias_constant=0, bias_slope=0):
    count = group_ray_count(group, rays_per_group)
    best = [None] * count
    for cluster in clusters:
        loads = cluster_loads(cluster, group, bias_constant, bias_slope)
        for triangle, load in enumerate(loads):
            for slot in range(count):
                ray = group.rays[slot]
                hit, depth = tile_evaluate(load, ray.u, ray.v)
                if not hit or depth <= ray.bound:
                    continue
                if best[slot] is None or depth > best[slot][0]:
                    best[slot] = (depth, cluster.cluster_id, triangle)
    records = []
    for slot in range(count):
        if best[slot] is None:
            records.append(record_word(False, group.tag, slot, 0, 0, 0))
        else:
            depth, cluster_id, triangle = best[slot]
            records.append(record_word(True, group.tag, slot, cluster_id,
                                       triangle, depth))
    return records


def run_stream(groups, clusters, rays_per_group, bias_constant=0, bias_slope=0):
    """Pairs clusters with groups in order; returns (records, discarded clusters)."""
    records = []
    discarded = 0
    pending = []
    position = 0
    for cluster in clusters:
        if position >= len(groups):
            break
        group = groups[position]
        if cluster.tag != group.tag:
            discarded += 1
            continue
        pending.append(cluster)
        if cluster.last:
            records += group_records(group, pending, rays_per_group,
                                     bias_constant, bias_slope)
            pending = []
            position += 1
    return records, discarded


def group_beats(group, rays_per_group):
    count = len(group.rays) if group.count is None else group.count
    header = ((1 << 127) | ((group.tag & 0xFF) << 119) | ((count & 0x3F) << 113)
              | ((group.origin[0] & MASK16) << 97) | ((group.origin[1] & MASK16) << 81)
              | ((group.origin[2] & MASK16) << 65) | ((group.axis & 3) << 63)
              | (int(group.negate) << 62) | (int(group.shadow) << 61))
    beats = [header]
    sent = group_ray_count(group, rays_per_group)
    for first in range(0, sent, 2):
        beat = 0
        for half, slot in enumerate((first, first + 1)):
            if slot < sent:
                ray = group.rays[slot]
                entry = ((ray.u & MASK16) | ((ray.v & MASK16) << 16)
                         | ((ray.bound & DEPTH_MAX) << 32))
                beat |= entry << (64 * half)
        beats.append(beat)
    return beats


def cluster_beats(cluster):
    vertices = len(cluster.vertices)
    triangles = len(cluster.triangles)
    header = ((1 << 127) | (int(cluster.last) << 126) | ((cluster.tag & 0xFF) << 118)
              | ((cluster.cluster_id & MASK16) << 102) | ((vertices & 0x1FF) << 93)
              | ((triangles & 0x1FF) << 84))
    beats = [header]
    for number in range(max(vertices, triangles)):
        beat = 0
        if number < vertices:
            x, y, z = cluster.vertices[number]
            beat |= ((x & MASK16) << 110) | ((y & MASK16) << 94) | ((z & MASK16) << 78)
        if number < triangles:
            i0, i1, i2, shared = cluster.triangles[number]
            beat |= (i0 << 69) | (i1 << 61) | (i2 << 53) | (int(shared) << 52)
        beats.append(beat)
    return beats
