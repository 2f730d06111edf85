import pytest

from gcu_model import (BANKS, STATUS_CLAMPED_SEEN, STATUS_RESET_DONE, Config, GatherArbiter, Meshlet, Status,
                       index_meshlet, meshlet_records, meshlets_from_streams, morton, quantize_axis, run_gather,
                       stream_records, unpack_record, vertex_meshlet)

ONE = 0x3F800000
TWO = 0x40000000
THREE = 0x40400000
ONE_AND_HALF = 0x3FC00000
MINUS_ONE_AND_HALF = 0xBFC00000
MINUS_HALF = 0xBF000000
PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000
PLUS_INFINITY = 0x7F800000
MINUS_INFINITY = 0xFF800000
DENORMAL_SMALLEST = 0x00000001
DENORMAL_NEGATIVE = 0x80000001
TWO_TO_MINUS_128 = 0x00200000   # a denormal
TWO_TO_100 = 0x71800000
MINUS_TWO_TO_100 = 0xF1800000
F_65535 = 0x477FFF00
F_65535_996 = 0x477FFFFF        # 65535.99609375
F_65536 = 0x47800000


# QUANTIZATION

@pytest.mark.parametrize("bits, origin, shift, expected", [
    (ONE_AND_HALF, 0, 0, (1, False)),
    (MINUS_ONE_AND_HALF, -10, 0, (8, False)),       # floor(-1.5) = -2
    (ONE_AND_HALF, 0, -4, (24, False)),
    (ONE_AND_HALF, 20, -4, (4, False)),
    (MINUS_HALF, 0, 0, (0, True)),                  # floor(-0.5) = -1
    (MINUS_HALF, -1, 0, (0, False)),
    (PLUS_ZERO, 0, 0, (0, False)),
    (MINUS_ZERO, 0, 0, (0, False)),
])
def test_quantize_ordinary(bits, origin, shift, expected):
    assert quantize_axis(bits, origin, shift) == expected


@pytest.mark.parametrize("bits", [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF])
@pytest.mark.parametrize("shift", [-128, 0, 127])
def test_nan_reads_zero_and_clamps(bits, shift):
    assert quantize_axis(bits, -5, shift) == (0, True)


@pytest.mark.parametrize("origin", [-(1 << 31), 0, (1 << 31) - 1])
def test_infinities_clamp(origin):
    assert quantize_axis(PLUS_INFINITY, origin, 0) == (65535, True)
    assert quantize_axis(MINUS_INFINITY, origin, 0) == (0, True)


def test_denormals():
    assert quantize_axis(DENORMAL_SMALLEST, 0, 0) == (0, False)
    assert quantize_axis(DENORMAL_NEGATIVE, 0, 0) == (0, True)      # floor(-2^-149) = -1
    assert quantize_axis(DENORMAL_NEGATIVE, -1, 0) == (0, False)
    assert quantize_axis(TWO_TO_MINUS_128, 0, -128) == (1, False)
    assert quantize_axis(DENORMAL_SMALLEST, 0, -128) == (0, False)  # 2^-21
    assert quantize_axis(0x007FFFFF, 0, -128) == (3, False)          # largest denormal, just under 2^-126


def test_negative_and_large_shift():
    assert quantize_axis(TWO_TO_100, 0, 100) == (1, False)
    assert quantize_axis(TWO_TO_100, 0, 127) == (0, False)
    assert quantize_axis(MINUS_TWO_TO_100, 0, 127) == (0, True)      # floor(-2^-27) = -1
    assert quantize_axis(MINUS_TWO_TO_100, -1, 127) == (0, False)
    assert quantize_axis(ONE, 0, -16) == (65535, True)               # 65536
    assert quantize_axis(ONE, 1, -16) == (65535, False)
    assert quantize_axis(ONE, 0, -15) == (32768, False)
    assert quantize_axis(TWO_TO_100, (1 << 31) - 1, -128) == (65535, True)


def test_clamp_edges():
    assert quantize_axis(F_65535, 0, 0) == (65535, False)
    assert quantize_axis(F_65535_996, 0, 0) == (65535, False)
    assert quantize_axis(F_65536, 0, 0) == (65535, True)
    assert quantize_axis(F_65536, 1, 0) == (65535, False)
    assert quantize_axis(PLUS_ZERO, 1, 0) == (0, True)
    assert quantize_axis(PLUS_ZERO, -(1 << 31), 0) == (65535, True)
    assert quantize_axis(PLUS_ZERO, -65535, 0) == (65535, False)
    assert quantize_axis(PLUS_ZERO, -65536, 0) == (65535, True)


# RECORDS

def test_worked_record():
    vertices = [(ONE, TWO, THREE),
                (0x42C80000, 0x43480000, 0x43960000),   # 100, 200, 300
                (0x42800000, 0x43000000, 0x447A0000)]   # 64, 128, 1000
    meshlet = Meshlet(vertices, [(0, 1, 2)])
    record, = meshlet_records(meshlet, Config(), 0x123456)
    # min (1, 2, 3), max (100, 200, 1000), centroid (55, 110, 434), Morton 0x4A
    assert record == 0x12345680_0000004A_03E800C8_00640003_00020001


def test_morton_bit_order():
    assert morton((1 << 6, 0, 0)) == 1 << 2
    assert morton((0, 1 << 6, 0)) == 1 << 1
    assert morton((0, 0, 1 << 6)) == 1 << 0
    assert morton((1 << 15, 0, 0)) == 1 << 29
    assert morton((0x003F, 0x003F, 0x003F)) == 0
    assert morton((0xFFC0, 0, 0)) == 0x24924924
    assert morton((0, 0xFFC0, 0)) == 0x12492492
    assert morton((0, 0, 0xFFC0)) == 0x09249249


def test_centroid_floor():
    def centroid(points):
        bits = [tuple(_float_bits(v) for v in p) for p in points]
        record, = meshlet_records(Meshlet(bits, [(0, 1, 2)]), Config(), 0)
        code = unpack_record(record)["morton"]
        return code

    # x sums to 3 * 64 - 1, so the floor stays below 64 and Morton bit 2 stays clear
    assert centroid([(64.0, 0, 0), (64.0, 0, 0), (63.0, 0, 0)]) == 0
    assert centroid([(64.0, 0, 0), (64.0, 0, 0), (64.0, 0, 0)]) == 1 << 2
    record, = meshlet_records(Meshlet([(F_65535, F_65535, F_65535)] * 2 + [(0x477FFE00,) * 3], [(0, 1, 2)]),
                              Config(), 0)
    # (65535 + 65535 + 65534) / 3 = 65534.67, floored to 65534 = 0xFFFE
    assert unpack_record(record)["morton"] == morton((0xFFFE, 0xFFFE, 0xFFFE))


def test_out_of_range_indices():
    vertices = [(ONE, ONE, ONE), (PLUS_INFINITY, TWO, TWO), (THREE, THREE, THREE)]
    meshlet = Meshlet(vertices, [(0, 2, 3), (0, 0, 255), (0, 1, 64), (63, 63, 63), (0, 2, 2)])
    fields = [unpack_record(r) for r in meshlet_records(meshlet, Config(), 7)]

    assert fields[0]["index_error"] == 1 and fields[0]["clamped"] == 0
    assert fields[0]["minimum"] == (0, 0, 0) and fields[0]["maximum"] == (3, 3, 3)
    assert fields[1]["index_error"] == 1 and fields[1]["maximum"] == (1, 1, 1)
    assert fields[2]["index_error"] == 1 and fields[2]["clamped"] == 1
    assert fields[2]["maximum"] == (65535, 2, 2)
    assert fields[3]["index_error"] == 1 and fields[3]["clamped"] == 0
    assert fields[3]["minimum"] == fields[3]["maximum"] == (0, 0, 0) and fields[3]["morton"] == 0
    assert fields[4]["index_error"] == 0 and fields[4]["clamped"] == 0
    assert [f["triangle"] for f in fields] == [0, 1, 2, 3, 4]
    assert [f["last"] for f in fields] == [0, 0, 0, 0, 1]
    assert all(f["sequence"] == 7 for f in fields)


def test_meshlet_without_vertices():
    record, = meshlet_records(Meshlet([], [(0, 1, 2)]), Config(), 3)
    assert record == (1 << 127) | (1 << 135) | (3 << 136)


def test_configuration_per_meshlet_and_sequence_wrap():
    meshlets = [Meshlet([(ONE, ONE, ONE)], [(0, 0, 0)])] * 2
    first, second = stream_records(meshlets, [Config(), Config(shift=-4, origin_x=-2)], (1 << 24) - 1)
    assert unpack_record(first)["minimum"] == (1, 1, 1) and unpack_record(first)["sequence"] == 0xFFFFFF
    assert unpack_record(second)["minimum"] == (18, 16, 16) and unpack_record(second)["sequence"] == 0


def test_config_limits():
    with pytest.raises(ValueError):
        Config(shift=128)
    with pytest.raises(ValueError):
        Config(origin_z=1 << 31)


# STREAM BEATS

def _vertex_beat(first, second=(0, 0, 0), junk=0xDEADBEEF):
    data = 0
    for slot, vertex in enumerate((first, second)):
        for axis, bits in enumerate(vertex):
            data |= bits << (128 * slot + 32 * axis)
        data |= junk << (128 * slot + 96)
    return data


def _float_bits(value):
    import struct
    return struct.unpack("<I", struct.pack("<f", value))[0]


def test_vertex_keep_rules():
    a, b = (ONE, TWO, THREE), (THREE, TWO, ONE)
    beat = _vertex_beat(a, b)
    assert vertex_meshlet([(beat, 0b00, False), (beat, 0b11, True)])[0] == [a, b, a, b]
    assert vertex_meshlet([(beat, 0b10, False), (beat, 0b01, True)])[0] == [a, b, a]
    assert vertex_meshlet([(beat, 0b10, True)])[0] == []
    assert vertex_meshlet([(beat, 0b00, True)])[0] == []


def test_index_keep_rules():
    data = 0
    for slot in range(4):
        data |= (0xAA000000 | (slot + 1) * 0x010203) << (32 * slot)
    triangles, overlong = index_meshlet([(data, 0b0000, False), (data, 0b0101, True)])
    assert triangles == [(3, 2, 1), (6, 4, 2), (9, 6, 3), (12, 8, 4), (3, 2, 1)]
    assert not overlong
    assert len(index_meshlet([(data, 0b0111, True)])[0]) == 3
    assert len(index_meshlet([(data, 0b1110, True)])[0]) == 0
    assert len(index_meshlet([(data, 0b1111, True)])[0]) == 4


def test_overlong_meshlets():
    beat = _vertex_beat((ONE, ONE, ONE), (TWO, TWO, TWO))
    vertices, overlong = vertex_meshlet([(beat, 0, False)] * 32 + [(beat, 0b01, True)])
    assert overlong and len(vertices) == 64
    vertices, overlong = vertex_meshlet([(beat, 0, False)] * 31 + [(beat, 0b01, True)])
    assert not overlong and len(vertices) == 63
    triangles, overlong = index_meshlet([(0, 0, False)] * 39 + [(0, 0b0001, True)])
    assert overlong and len(triangles) == 128


def test_streams_pair_meshlets():
    beat = _vertex_beat((ONE, ONE, ONE))
    meshlets = meshlets_from_streams([(beat, 0b01, True), (beat, 0b11, False), (beat, 0b00, True)],
                                     [(0, 0b0001, True), (0, 0b0000, True)])
    assert [len(m.vertices) for m in meshlets] == [1, 2]
    assert [len(m.triangles) for m in meshlets] == [1, 0]
    with pytest.raises(ValueError):
        meshlets_from_streams([(beat, 0b01, True)], [])


# REVISION B0

CLAMPED_MESHLET = Meshlet([(ONE, ONE, ONE), (PLUS_INFINITY, ONE, ONE), (TWO, TWO, TWO)], [(0, 2, 2), (0, 1, 2)])


def test_records_same_in_both_revisions():
    meshlets = [CLAMPED_MESHLET, Meshlet([(ONE, TWO, THREE)], [(0, 0, 0), (0, 0, 9)])]
    configs = [Config(), Config(shift=-2)]
    assert stream_records(meshlets, configs, 5, revision="B0") == stream_records(meshlets, configs, 5)
    with pytest.raises(ValueError):
        stream_records(meshlets, configs, revision="C0")


def test_status_a0_has_no_clamped_bit():
    status = Status()
    status.send(meshlet_records(CLAMPED_MESHLET, Config(), 0))
    assert status.read() == STATUS_RESET_DONE
    status.cycle(clear=Status.clears(0xFFFFFFFF))
    assert status.read(busy=True, commit_pending=True) == 0x7


def test_status_b0_sticky_bit():
    status = Status("B0")
    records = meshlet_records(CLAMPED_MESHLET, Config(), 0)
    assert [unpack_record(r)["clamped"] for r in records] == [0, 1]
    status.send(records[:1])
    assert status.read() == 0x2
    status.send(records)
    assert status.read() == 0xA
    status.send(records[:1])
    assert status.read() == 0xA                 # sticky
    status.cycle()
    assert status.read(busy=True) == 0xB


@pytest.mark.parametrize("data, strobe, cleared", [
    (0x8, 0xF, True),
    (0xFFFFFFFF, 0x1, True),
    (0x7, 0xF, False),                          # bit 3 written 0
    (0xFFFFFFFF, 0xE, False),                   # byte 0 not written
    (0x800, 0xF, False),
])
def test_status_b0_write_one_to_clear(data, strobe, cleared):
    status = Status("B0")
    status.cycle(clamped_records=1)
    status.cycle(clear=Status.clears(data, strobe))
    assert bool(status.read() & STATUS_CLAMPED_SEEN) != cleared


def test_status_b0_set_wins_over_clear():
    status = Status("B0")
    status.cycle(clamped_records=2, clear=True)
    assert status.read() & STATUS_CLAMPED_SEEN
    status.cycle(clear=True)
    assert not status.read() & STATUS_CLAMPED_SEEN
    status.cycle(clamped_records=1, clear=True)
    assert status.read() & STATUS_CLAMPED_SEEN
    status.reset()
    assert status.read() == 0x2


def test_arbitration_without_conflicts_is_the_same():
    triangles = [(0, 1, 2), (4, 5, 6), (8, 9, 10)]
    writes = [(0, 3), (1, 3), (1, 3)]
    for revision in ("A0", "B0"):
        result = run_gather(triangles, writes, revision)
        assert result["done"] == [0, 1, 2]
        assert result["written"] == [0, 1, 2]
        assert result["write_waits"] == 0


def test_shared_address_is_one_read():
    result = run_gather([(5, 5, 5), (1, 6, 1), (1, 5, 1)], [], "B0")
    assert result["done"] == [0, 1, 3]        # 1 and 5 share bank 1


def test_same_bank_takes_a_cycle_each():
    result = run_gather([(0, 4, 8), (12, 13, 12)], [], "B0")
    assert result["done"] == [2, 3]


def test_a0_gathers_hold_off_a_write():
    triangles = [(4 * n, 1, 2) for n in range(10)]
    result = run_gather(triangles, [(0, 0)], "A0")
    assert result["written"] == [10]
    assert result["lost"] == [10] and result["write_waits"] == 10
    assert result["done"] == list(range(10))


def test_b0_write_takes_its_bank_in_the_third_cycle():
    triangles = [(4 * n, 1, 2) for n in range(10)]
    result = run_gather(triangles, [(0, 0)], "B0")
    assert result["written"] == [2] and result["forced"] == [2]
    assert result["lost"] == [2] and result["write_waits"] == 2
    # The triangle of cycle 2 reads nothing in the forced cycle and all three vertices in cycle 3.
    assert result["done"] == [0, 1, 3, 4, 5, 6, 7, 8, 9, 10]


def test_b0_forced_cycle_reads_no_bank():
    arbiter = GatherArbiter("B0")
    heads = [True, True, False, False]
    for _ in range(2):
        result = arbiter.cycle([0, 1, 6], heads)
        assert result.lost == (True, True, False, False) and not result.forced
    result = arbiter.cycle([0, 1, 6], heads)
    assert result.forced and result.grant == (False, False, False)
    assert result.write == (True, True, False, False) and result.lost == (False,) * 4
    assert not arbiter.cycle([0, 1, 6], heads).forced


def test_b0_one_lost_cycle_forces_nothing():
    arbiter = GatherArbiter("B0")
    assert arbiter.cycle([0, 5, 10], [True, False, False, False]).lost == (True, False, False, False)
    assert arbiter.cycle([5, 10, 15], [True, False, False, False]).write == (True, False, False, False)
    assert not arbiter.cycle([0, 4, 8], [False] * 4).forced


def test_b0_losses_on_two_banks_do_not_add_up():
    arbiter = GatherArbiter("B0")
    arbiter.cycle([0, 5, 10], [True, False, False, False])
    assert arbiter.cycle([1, 6, 11], [False, True, False, False]).lost == (False, True, False, False)
    assert not arbiter.cycle([0, 5, 10], [True, True, False, False]).forced


def test_b0_forced_cycle_holds_a_triangle_of_other_banks():
    # The write loses to the first triangle twice, so the next triangle waits a cycle although it
    # does not ask for bank 0.
    result = run_gather([(0, 4, 1), (1, 2, 3)], [(0, 0)], "B0")
    assert result["done"] == [1, 3] and result["written"] == [2] and result["forced"] == [2]
    a0 = run_gather([(0, 4, 1), (1, 2, 3)], [(0, 0)], "A0")
    assert a0["done"] == [1, 2] and a0["written"] == [2] and a0["forced"] == []


def test_b0_gather_wins_two_of_three_cycles_against_a_full_queue():
    triangles = [(4 * n % 64, 1, 2) for n in range(60)]
    writes = [(cycle, 0) for cycle in range(100)]
    result = run_gather(triangles, writes, "B0")
    gaps = [later - earlier for earlier, later in zip(result["done"], result["done"][1:])]
    assert max(gaps) == 2 and gaps.count(2) >= 19
    assert max(result["lost"]) == 2
    assert all(later - earlier >= 3 for earlier, later in zip(result["forced"], result["forced"][1:]))


def test_b0_each_forced_write_costs_one_cycle():
    # Three reads of bank 0 a triangle, as the bench's arbitration run sends them
    triangles = [(4 * (3 * n % 16), 4 * ((3 * n + 1) % 16), 4 * ((3 * n + 2) % 16)) for n in range(40)]
    writes = [(10 + 2 * n, 0) for n in range(16)]
    a0 = run_gather(triangles, writes, "A0")
    b0 = run_gather(triangles, writes, "B0")
    assert a0["done"][-1] == 3 * 40 - 1
    assert len(b0["forced"]) == 16 and b0["done"][-1] == a0["done"][-1] + 16
    assert b0["lost"] == [2] * 16 and b0["write_waits"] == 32


def reads_in_one_bank(triangle):
    return max(len({index for index in set(triangle) if index % BANKS == bank}) for bank in range(BANKS))


@pytest.mark.parametrize("seed", range(8))
def test_b0_bounds_under_random_traffic(seed):
    import random
    rng = random.Random(seed)
    triangles = [tuple(rng.randrange(64) for _ in range(3)) for _ in range(300)]
    writes = [(rng.randrange(400), rng.randrange(BANKS)) for _ in range(300)]
    result = run_gather(triangles, writes, "B0")
    assert len(result["done"]) == 300 and None not in result["written"]
    assert max(result["lost"]) <= 2
    assert all(later - earlier >= 3 for earlier, later in zip(result["forced"], result["forced"][1:]))
    starts = [0] + [cycle + 1 for cycle in result["done"][:-1]]
    for triangle, start, done in zip(triangles, starts, result["done"]):
        reads = reads_in_one_bank(triangle)
        assert done - start + 1 <= reads + (reads + 1) // 2
    a0 = run_gather(triangles, writes, "A0")
    assert a0["write_waits"] >= result["write_waits"]


def test_arbiter_revision_checked():
    with pytest.raises(ValueError):
        GatherArbiter("b0")
    with pytest.raises(ValueError):
        Status("")
