from dataclasses import dataclass, field

GRID_MAX = 65535
VERTICES_MAX = 64
TRIANGLES_MAX = 128
BEATS_MAX = 32
SEQUENCE_MASK = (1 << 24) - 1


@dataclass(frozen=True)
class Config:
    origin_x: int = 0
    origin_y: int = 0
    origin_z: int = 0
    shift: int = 0

    def __post_init__(self):
        for origin in (self.origin_x, self.origin_y, self.origin_z):
            if not -(1 << 31) <= origin < (1 << 31):
                raise ValueError(f"origin {origin} is not a signed 32-bit value")
        if not -128 <= self.shift <= 127:
            raise ValueError(f"shift {self.shift} is not a signed 8-bit value")

    @property
    def origins(self):
        return (self.origin_x, self.origin_y, self.origin_z)


@dataclass
class Meshlet:
    """A meshlet as the block keeps it, after the truncation rules."""
    vertices: list = field(default_factory=list)   # (x, y, z) FP32 bit patterns
    triangles: list = field(default_factory=list)  # (i0, i1, i2) local indices, 0 to 255
    vertex_overlong: bool = False
    index_overlong: bool = False


# QUANTIZATION

def quantize_axis(bits, origin, shift):
    """Return (q, clamped) for one FP32 coordinate."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    if exponent == 0xFF:
        if fraction:
            return 0, True
        return (0, True) if sign else (GRID_MAX, True)

    if exponent == 0:
        mantissa, power = fraction, -149
    else:
        mantissa, power = fraction | (1 << 23), exponent - 150
    if sign:
        mantissa = -mantissa

    # Python's right shift floors negative values, as floor(v * 2^-shift) needs.
    scale = power - shift
    grid = mantissa << scale if scale >= 0 else mantissa >> -scale

    offset = grid - origin
    if offset < 0:
        return 0, True
    if offset > GRID_MAX:
        return GRID_MAX, True
    return offset, False


def quantize_vertex(vertex, config):
    """Return ((qx, qy, qz), clamped) for one vertex."""
    axes = [quantize_axis(bits, origin, config.shift) for bits, origin in zip(vertex, config.origins)]
    return tuple(q for q, _ in axes), any(clamped for _, clamped in axes)


# RECORDS

def morton(centroid):
    code = 0
    x, y, z = centroid
    for i in range(10):
        code |= ((x >> (6 + i)) & 1) << (3 * i + 2)
        code |= ((y >> (6 + i)) & 1) << (3 * i + 1)
        code |= ((z >> (6 + i)) & 1) << (3 * i)
    return code


def pack_record(minimum, maximum, code, clamped, index_error, triangle, last, sequence):
    record = 0
    for axis in range(3):
        record |= minimum[axis] << (16 * axis)
        record |= maximum[axis] << (48 + 16 * axis)
    record |= code << 96
    record |= int(clamped) << 126
    record |= int(index_error) << 127
    record |= triangle << 128
    record |= int(last) << 135
    record |= (sequence & SEQUENCE_MASK) << 136
    return record


def meshlet_records(meshlet, config, sequence):
    """Records of one meshlet, in triangle order."""
    quantized = [quantize_vertex(vertex, config) for vertex in meshlet.vertices]
    count = len(meshlet.triangles)
    records = []
    for number, triangle in enumerate(meshlet.triangles):
        points = []
        clamped = False
        index_error = False
        for index in triangle:
            if index < len(quantized):
                point, vertex_clamped = quantized[index]
                clamped |= vertex_clamped
            else:
                point = (0, 0, 0)
                index_error = True
            points.append(point)
        minimum = tuple(min(p[axis] for p in points) for axis in range(3))
        maximum = tuple(max(p[axis] for p in points) for axis in range(3))
        centroid = tuple(sum(p[axis] for p in points) // 3 for axis in range(3))
        records.append(pack_record(minimum, maximum, morton(centroid), clamped, index_error,
                                   number, number == count - 1, sequence))
    return records


def stream_records(meshlets, configs, first_sequence=0):
    """Records of a run of meshlets, each with its own configuration."""
    if len(configs) != len(meshlets):
        raise ValueError("one configuration per meshlet")
    records = []
    for offset, (meshlet, config) in enumerate(zip(meshlets, configs)):
        records.extend(meshlet_records(meshlet, config, first_sequence + offset))
    return records


def unpack_record(record):
    """Fields of a record, for reports and tests."""
    return {
        "minimum": tuple((record >> (16 * a)) & 0xFFFF for a in range(3)),
        "maximum": tuple((record >> (48 + 16 * a)) & 0xFFFF for a in range(3)),
        "morton": (record >> 96) & 0x3FFFFFFF,
        "clamped": (record >> 126) & 1,
        "index_error": (record >> 127) & 1,
        "triangle": (record >> 128) & 0x7F,
        "last": (record >> 135) & 1,
        "sequence": (record >> 136) & SEQUENCE_MASK,
    }


# STREAM BEATS

def split_meshlets(beats):
    """Group (data, keep, last) beats into meshlets; a trailing group without last is an error."""
    groups = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[2]:
            groups.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a meshlet")
    return groups


def thermometer_count(keep, width):
    count = 0
    while count < width and (keep >> count) & 1:
        count += 1
    return count


def vertex_meshlet(beats):
    """Vertices of one meshlet's vertex beats, and whether it was overlong."""
    overlong = len(beats) > BEATS_MAX
    kept = beats[:BEATS_MAX]
    vertices = []
    for position, (data, keep, last) in enumerate(kept):
        final = last and position == len(kept) - 1
        count = {0b11: 2, 0b01: 1}.get(keep & 0b11, 0) if final else 2
        for slot in range(count):
            base = 128 * slot
            vertices.append(tuple((data >> (base + 32 * axis)) & 0xFFFFFFFF for axis in range(3)))
    return vertices, overlong


def index_meshlet(beats):
    """Triangles of one meshlet's index beats, and whether it was overlong."""
    overlong = len(beats) > BEATS_MAX
    kept = beats[:BEATS_MAX]
    triangles = []
    for position, (data, keep, last) in enumerate(kept):
        final = last and position == len(kept) - 1
        count = thermometer_count(keep, 4) if final else 4
        for slot in range(count):
            word = (data >> (32 * slot)) & 0xFFFFFFFF
            triangles.append((word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFF))
    return triangles, overlong


def meshlets_from_streams(vertex_beats, index_beats):
    """Pair meshlet k of the vertex stream with meshlet k of the index stream."""
    vertex_groups = split_meshlets(vertex_beats)
    index_groups = split_meshlets(index_beats)
    if len(vertex_groups) != len(index_groups):
        raise ValueError("the streams carry different numbers of meshlets")
    meshlets = []
    for vertex_group, index_group in zip(vertex_groups, index_groups):
        vertices, vertex_overlong = vertex_meshlet(vertex_group)
        triangles, index_overlong = index_meshlet(index_group)
        meshlets.append(Meshlet(vertices, triangles, vertex_overlong, index_overlong))
    return meshlets


# COUNTERS

def counters(meshlets, records):
    return {
        "MESHLETS": len(meshlets),
        "RECORDS": len(records),
        "CLAMPED": sum((r >> 126) & 1 for r in records),
        "INDEX_ERRORS": sum((r >> 127) & 1 for r in records),
        "OVERLONG": sum(int(m.vertex_overlong) + int(m.index_overlong) for m in meshlets),
    }
