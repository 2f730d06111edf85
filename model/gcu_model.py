from collections import deque
from dataclasses import dataclass, field

GRID_MAX = 65535
VERTICES_MAX = 64
TRIANGLES_MAX = 128
BEATS_MAX = 32
SEQUENCE_MASK = (1 << 24) - 1

# Revision B0 changes the gather's bank arbitration and adds STATUS.CLAMPED_SEEN. Arbitration moves only
# the cycle in which a vertex is read, so records and the counters of records are the same in both
# revisions. GatherArbiter below models the arbitration itself, cycle by cycle.
REVISIONS = ("A0", "B0")


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision {revision!r} is not one of {', '.join(REVISIONS)}")
    return revision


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


def stream_records(meshlets, configs, first_sequence=0, revision="A0"):
    """Records of a run of meshlets, each with its own configuration."""
    check_revision(revision)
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


# STATUS

STATUS_BUSY = 1 << 0
STATUS_RESET_DONE = 1 << 1
STATUS_COMMIT_PENDING = 1 << 2
STATUS_CLAMPED_SEEN = 1 << 3        # B0 only


class Status:
    """STATUS core cycle by core cycle. In A0 bit 3 reads 0 and a write to STATUS changes nothing."""

    def __init__(self, revision="A0"):
        self.revision = check_revision(revision)
        self.clamped_seen = False

    def reset(self):
        self.clamped_seen = False

    @staticmethod
    def clears(data, strobe=0xF):
        """Whether a write to STATUS asks for CLAMPED_SEEN to be cleared."""
        return bool(strobe & 1) and bool(data & STATUS_CLAMPED_SEEN)

    def cycle(self, clamped_records=0, clear=False):
        """One core cycle in which CLAMPED counts clamped_records and a clearing write acts if clear."""
        if self.revision == "B0":
            self.clamped_seen = clamped_records > 0 or (self.clamped_seen and not clear)

    def send(self, records):
        """Records that leave with no clear among them."""
        self.cycle(sum((r >> 126) & 1 for r in records))

    def read(self, busy=False, reset_done=True, commit_pending=False):
        value = (STATUS_BUSY if busy else 0) | (STATUS_RESET_DONE if reset_done else 0)
        value |= STATUS_COMMIT_PENDING if commit_pending else 0
        if self.clamped_seen:
            value |= STATUS_CLAMPED_SEEN
        return value


# GATHER ARBITRATION
# A cycle-approximate model of one slice's gather and its four write queue heads. It keeps the rules that
# decide who takes a bank in a cycle. It leaves out when a triangle or a write becomes ready: every vertex
# counts as written, a triangle starts in the cycle after the last one is done, credits never run out,
# and a write stands in its queue from the cycle given.

BANKS = 4


@dataclass(frozen=True)
class BankCycle:
    grant: tuple                    # per vertex, read in this cycle
    write: tuple                    # per bank, the queued write takes the bank
    lost: tuple                     # per bank, the queued write lost the bank to a gather
    forced: bool = False            # B0: the gather asked for no bank, so every queued write went


class GatherArbiter:
    """In B0 a write that lost its bank in each of the last two cycles forces the next cycle, in which
    the triangle asks for no bank at all and keeps every vertex pending."""

    def __init__(self, revision="A0"):
        self.revision = check_revision(revision)
        self.waited_once = [False] * BANKS
        self.write_forced = False

    def cycle(self, requests, head_valid):
        """requests: per vertex its local index, or None once read; head_valid: per bank."""
        forced = self.revision == "B0" and self.write_forced
        if forced:
            requests = [None] * len(requests)

        # One read serves every vertex at its address, and the lowest vertex wins inside the triangle.
        owner = {}
        live = []
        for vertex, index in enumerate(requests):
            live.append(index is not None and index not in owner)
            if live[-1]:
                owner[index] = vertex
        grant = []
        for vertex, index in enumerate(requests):
            if index is None:
                grant.append(False)
            elif not live[vertex]:
                grant.append(grant[owner[index]])
            else:
                bank = index % BANKS
                grant.append(not any(live[other] and requests[other] % BANKS == bank for other in range(vertex)))

        request = [any(live[vertex] and requests[vertex] % BANKS == bank for vertex in range(len(requests)))
                   for bank in range(BANKS)]
        write = tuple(bool(head_valid[bank]) and not request[bank] for bank in range(BANKS))
        lost = tuple(bool(head_valid[bank]) and request[bank] for bank in range(BANKS))
        self.write_forced = any(once and now for once, now in zip(self.waited_once, lost))
        self.waited_once = list(lost)
        return BankCycle(tuple(grant), write, lost, forced)


def run_gather(triangles, writes, revision="A0", cycle_limit=100000):
    """Gather triangles (local index triples) while vertex writes (cycle, bank) enter their queues.

    Returns the cycle in which each triangle was done, the cycle in which each write took its bank,
    the cycles lost by each write, WRITE_WAITS (cycles in which some write lost its bank) and the
    forced cycles of B0."""
    arbiter = GatherArbiter(revision)
    queues = [deque() for _ in range(BANKS)]
    arrivals = sorted((cycle, bank, number) for number, (cycle, bank) in enumerate(writes))
    done = []
    written = [None] * len(writes)
    lost = [0] * len(writes)
    write_waits = 0
    forced = []
    pending = list(triangles[0]) if triangles else None
    cycle = 0
    while len(done) < len(triangles) or any(queues) or arrivals:
        if cycle >= cycle_limit:
            raise RuntimeError(f"no progress after {cycle_limit} cycles")
        while arrivals and arrivals[0][0] <= cycle:
            _, bank, number = arrivals.pop(0)
            queues[bank].append(number)
        requests = pending if pending is not None else [None] * 3
        result = arbiter.cycle(requests, [bool(queue) for queue in queues])
        for bank in range(BANKS):
            if result.write[bank]:
                written[queues[bank].popleft()] = cycle
            elif result.lost[bank]:
                lost[queues[bank][0]] += 1
        write_waits += any(result.lost)
        if result.forced:
            forced.append(cycle)
        if pending is not None:
            pending = [None if granted else index for index, granted in zip(pending, result.grant)]
            if all(index is None for index in pending):
                done.append(cycle)
                pending = list(triangles[len(done)]) if len(done) < len(triangles) else None
        cycle += 1
    return {"done": done, "written": written, "lost": lost, "write_waits": write_waits, "forced": forced}
