"""Checks of the reference model and of the generated test cases."""

import random
import sys
from math import floor, sqrt
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import ovf_model as model  # noqa: E402

CASES_DIR = gen_cases.CASES_DIR
CASE_NAMES = ("workload_a", "workload_b", "odd3", "odd5", "edges",
              "commit_a", "commit_b", "flat", "steep")
FLOOR_NAMES = ("floor/tie", "floor/raised", "floor/full")
REALISTIC = gen_cases.realistic_cameras()


# Case files as the testbench reads them

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    return [int(line, 16) for line in lines[1:]]


def load_case(name):
    folder = CASES_DIR / name
    if not folder.is_dir():
        pytest.fail(f"{folder} is missing, run model/gen_cases.py")
    meta = read_hex(folder / "meta.hex")
    rows = meta[0]
    registers = model.RegisterFile()
    for word in read_hex(folder / "config.hex"):
        registers.write(word >> 32, word & 0xFFFFFFFF)
    heights = read_hex(folder / "height.hex")
    heights = [heights[y * model.WIDTH:(y + 1) * model.WIDTH] for y in range(rows)]
    images = []
    for camera in model.CAMERAS:
        beats = read_hex(folder / f"cam_{camera}.hex")
        pixels = [beat >> (16 * i) & 0xFFFF for beat in beats for i in range(4)]
        images.append([pixels[r * model.WIDTH:(r + 1) * model.WIDTH] for r in range(meta[7])])
    samples = [read_hex(folder / f"sample_{camera}.hex") for camera in model.CAMERAS]
    expect = read_hex(folder / "expect.hex")
    return meta, registers, heights, images, samples, expect


def sample_mismatches(name, lerp_function=model.lerp, normal_function=model.surface_normal):
    meta, registers, heights, images, samples, _ = load_case(name)
    cameras = registers.strip_start()
    result = model.fuse_strip(cameras, registers.norm_s, heights, images,
                              lerp_function=lerp_function, normal_function=normal_function)
    mismatches = 0
    for c in range(len(model.CAMERAS)):
        for y in range(meta[0]):
            for x in range(model.WIDTH):
                sample = result.samples[c][y][x]
                word = int(sample.ok) << 32 | result.facing[c][y][x] << 16 | sample.value
                mismatches += word != samples[c][y * model.WIDTH + x]
    return mismatches


# Partition

def test_gather_example():
    reads = model.footprint_addresses(7, 2, 13)
    assert reads == [("bank_o1", 259, 0), ("bank_o0", 259, 1),
                     ("bank_e1", 323, 0), ("bank_e0", 323, 1)]


def test_footprint_reads_each_bank_once():
    for head in range(32):
        for v0 in range(14):
            for u0 in range(255):
                names = [name for name, _, _ in model.footprint_addresses(head, v0, u0)]
                assert sorted(names) == sorted(model.BANK_NAMES)


def test_banks_hold_window_rows():
    rng = random.Random(5)
    rows = 20
    image = [[rng.getrandbits(16) for _ in range(model.WIDTH)] for _ in range(rows + 14)]
    banks = model.WindowBanks()
    base = 27
    written = 0
    for y in range(rows):
        head = base + y
        # the camera runs as far ahead as the released rows allow
        while written < min(y + 16, rows + 14):
            banks.write_row(base + written, image[written])
            written += 1
        for _ in range(40):
            v0 = rng.randrange(14)
            u0 = rng.randrange(255)
            direct = (image[y + v0][u0], image[y + v0][u0 + 1],
                      image[y + v0 + 1][u0], image[y + v0 + 1][u0 + 1])
            assert banks.read_footprint(head, v0, u0) == direct


def test_seed_table():
    assert model.SEED[127] == 65664
    # The formula rounds 2^25 / 257 = 130561.99 up to 130562.
    assert model.SEED[0] == 130562
    for k, seed in enumerate(model.SEED):
        divisor = 257 + 2 * k
        assert abs(2 * (seed * divisor - 2**25)) <= divisor


def test_reciprocal_bound_and_error():
    worst = 0
    for d in range(2**16, 2**17):
        r1 = model.reciprocal(d)
        assert r1 <= 2**17
        worst = max(worst, abs(r1 - 2**33 / d))
    assert worst < 3


def test_rseed_table():
    assert sorted(model.RSEED) == list(range(32, 128))
    assert (model.RSEED[32], model.RSEED[127]) == (4064, 2052)
    for idx, value in model.RSEED.items():
        assert value == int(2**15 / sqrt(2 * idx + 1) + 0.5)


def test_rsqrt_mantissa_bound_and_error():
    worst = 0
    for m in range(2**12, 2**14):
        r1 = model.rsqrt_mantissa(m)
        assert r1 <= 4095
        worst = max(worst, abs(r1 / 2**12 * sqrt(m / 2**12) - 1))
    assert worst < 1e-3


def test_rsqrt_normalization():
    rng = random.Random(7)
    values = list(range(1, 4000)) + [3 * 2**20, 2**22 - 1]
    values += [rng.randrange(1, 3 * 2**20) for _ in range(20000)]
    for q in values:
        k, m, r1 = model.rsqrt(q)
        assert 0 <= k <= 10
        assert 2**12 <= m < 2**14
        assert abs(r1 * 2.0**(k - 22) * sqrt(q) - 1) < 1e-3


def test_block_shift_range():
    extremes = (-65535, -65534, -1025, -1024, -1023, -1, 0, 1, 1023, 1024, 65535)
    for dx in extremes:
        for dy in extremes:
            for norm_s in (0, 1, 511, 1023, 1024, 2047, 65535):
                sh = model.block_shift(dx, dy, norm_s)
                terms = model.normal_terms(dx, dy, norm_s)
                assert all(-1024 <= t <= 1023 for t in terms)
                assert model.normal_q(*terms) < 2**22
                largest = max(abs(dx), abs(dy), norm_s)
                assert (sh == 0) == (largest < 1024)
                if sh:
                    assert max(abs(t) for t in terms) >= 512


def test_lerp_between_ends():
    rng = random.Random(3)
    pairs = [(0, 65535), (65535, 0), (0, 0), (65535, 65535), (1, 0), (0, 1), (100, 131)]
    pairs += [(rng.getrandbits(16), rng.getrandbits(16)) for _ in range(3000)]
    for a, b in pairs:
        for f in range(64):
            value = model.lerp(a, b, f)
            assert min(a, b) <= value <= max(a, b)
        assert model.lerp(a, b, 0) == a


def test_span_select_lowest_set():
    sets = [model.CoefSet(lo=10, hi=50), model.CoefSet(lo=40, hi=90)]
    assert model.span_select(sets, 45) == (0, True)
    assert model.span_select(sets, 60) == (1, True)
    assert model.span_select(sets, 95) == (0, False)


def test_span_select_one_set():
    sets = [model.CoefSet(lo=3, hi=250)]
    assert [model.span_select(sets, x)[1] for x in (2, 3, 250, 251)] == [False, True, True, False]
    assert model.span_select([model.CoefSet(lo=0, hi=255)], 255) == (0, True)


def test_realistic_sets_cover_strip():
    for cameras in (REALISTIC, gen_cases.realistic_cameras(variant=True)):
        for camera in cameras:
            assert len(camera.sets) == model.COEF_SETS == 1
            assert (camera.sets[0].lo, camera.sets[0].hi) == (0, 255)


def test_w_check_limits():
    assert not model.w_check(2**16 - 1)
    assert model.w_check(2**16)
    assert model.w_check(2**17 - 1)
    assert not model.w_check(2**17)


def test_constant_image_gives_its_value():
    rng = random.Random(11)
    heights = [[gen_cases.H0 + rng.randrange(-2000, 2000) for _ in range(model.WIDTH)]
               for _ in range(4)]
    image = [[12345] * model.WIDTH for _ in range(4 + 14)]
    for camera in REALISTIC:
        strip = model.partition_strip(camera.sets, heights, image)
        values = {s.value for row in strip for s in row if s.ok}
        assert values == {12345}


def test_out_of_sync_sample_is_zero():
    heights = [[gen_cases.H0] * model.WIDTH]
    image = [[999] * model.WIDTH for _ in range(15)]
    strip = model.partition_strip(REALISTIC[0].sets, heights, image, in_sync=False)
    assert all(not s.ok and s.value == 0 for s in strip[0])


def test_depth_products_fit_34_bits():
    extreme = [-2**19, -2**19, -2**15, -2**31]
    coef_set = model.CoefSet([list(extreme)] * 3)
    assert all(p >= -2**33 for p in model.depth_products(coef_set, 255, 4095, 65535))
    extreme = [2**19 - 1, 2**19 - 1, 2**15 - 1, 2**31 - 1]
    coef_set = model.CoefSet([list(extreme)] * 3)
    assert all(p < 2**33 for p in model.depth_products(coef_set, 255, 4095, 65535))


# Top

def test_flat_normal():
    for norm_s in range(1, 65536):
        assert model.surface_normal(0, 0, norm_s) == (0, 0, 511)


def normal_error(dx, dy, norm_s):
    length = sqrt(dx * dx + dy * dy + norm_s * norm_s)
    exact = (-512 * dx / length, -512 * dy / length, 512 * norm_s / length)
    return max(abs(a - b) for a, b in zip(model.surface_normal(dx, dy, norm_s), exact))


def test_normal_error():
    # Unshifted inputs lose the final floor and the square root error, 1.3 LSB.
    # The block shift floors each term by up to 1 of at least 512, which can
    # add up to sqrt(3) LSB more.
    rng = random.Random(13)
    for _ in range(20000):
        dx = rng.randrange(-1023, 1024)
        dy = rng.randrange(-1023, 1024)
        assert normal_error(dx, dy, rng.randrange(1, 1024)) < 1.5
    for _ in range(20000):
        dx = rng.randrange(-65535, 65536)
        dy = rng.randrange(-65535, 65536)
        assert normal_error(dx, dy, rng.randrange(1, 65536)) < 3


def test_normal_is_unit_length():
    rng = random.Random(23)
    for _ in range(20000):
        dx = rng.randrange(-65535, 65536)
        dy = rng.randrange(-65535, 65536)
        norm_s = rng.randrange(1, 65536)
        nx, ny, nz = model.surface_normal(dx, dy, norm_s)
        assert abs((nx * nx + ny * ny + nz * nz) / 2**18 - 1) < 1.2e-2


def test_zero_q_gives_zero_weights():
    normal = model.surface_normal(0, 0, 0)
    assert normal is None
    assert all(model.facing_weight(normal, camera.view) == 0 for camera in REALISTIC)
    assert model.blend([0, 0, 0, 0], [100, 200, 300, 400]) == (0, 0)


def test_normal_clamp():
    dxs, dys, ss = model.normal_terms(3000, 0, 0)
    k, _, r1 = model.rsqrt(model.normal_q(dxs, dys, ss))
    assert (-dxs * r1) >> (13 - k) == -512
    assert model.surface_normal(3000, 0, 0) == (-511, 0, 0)
    ss = model.normal_terms(0, 0, gen_cases.NORM_S)[2]
    k, _, r1 = model.rsqrt(model.normal_q(0, 0, ss))
    assert (ss * r1) >> (13 - k) == 512


def test_view_uses_top_bits():
    assert model.view_terms((-8192, 8191, 14189)) == (-256, 255, 443)
    assert model.view_terms((-1, 31, 32)) == (-1, 0, 1)


def test_flat_weights_are_view_z():
    normal = model.surface_normal(0, 0, gen_cases.NORM_S)
    for camera in REALISTIC:
        weight = model.facing_weight(normal, camera.view)
        assert weight == (511 * (camera.view[2] >> 5)) >> 8
        # Q1.14 to Q0.10 is a shift by 4, less the dropped view bits and NZ = 511
        assert abs(weight - camera.view[2] / 16) < 5


def test_facing_weight_clamps():
    assert model.facing_weight((511, 0, 0), (-8192, 0, 14189)) == 0
    assert model.facing_weight((0, 0, 511), (0, 0, 16384)) == 1022
    assert model.facing_weight((0, 0, 511), (0, 0, 32767)) == 1023
    assert model.facing_weight((-511, -511, 511), (-32768, -32768, 32767)) == 1023


# Facing-weight floor

def test_floor_zero_keeps_every_weight():
    rng = random.Random(29)
    for _ in range(5000):
        normal = model.surface_normal(rng.randrange(-3000, 3001), rng.randrange(-3000, 3001),
                                      rng.randrange(0, 2000))
        view = tuple(rng.randrange(-32768, 32768) for _ in range(3))
        assert model.facing_weight(normal, view, 0) == model.facing_weight(normal, view)


def test_floor_zero_fuses_as_before():
    _, registers, heights, images, _, expect = load_case("odd5")
    cameras = registers.strip_start()
    default = model.fuse_strip(cameras, registers.norm_s, heights, images)
    floored = model.fuse_strip(cameras, registers.norm_s, heights, images, w_floor=0)
    assert floored.fused == default.fused
    assert [i << 16 | w for row in floored.fused for i, w in row] == expect


def test_floor_keeps_equal_weight():
    normal = model.surface_normal(0, 0, gen_cases.NORM_S)
    view = REALISTIC[0].view
    weight = model.facing_weight(normal, view)
    assert 0 < weight < 1023
    assert model.facing_weight(normal, view, weight) == weight
    assert model.facing_weight(normal, view, weight + 1) == 0
    assert model.facing_weight(normal, view, weight - 1) == weight
    assert model.facing_weight((0, 0, 511), (0, 0, 32767), 1023) == 1023
    assert model.facing_weight((0, 0, 511), (0, 0, 16384), 1023) == 0
    assert model.apply_floor(0, 0) == 0


def test_floor_above_every_weight_gives_zero():
    _, registers, heights, images, samples, _ = load_case("odd3")
    cameras = registers.strip_start()
    assert max(word >> 16 & 0xFFFF for s in samples for word in s) < 1023
    result = model.fuse_strip(cameras, registers.norm_s, heights, images, w_floor=1023)
    assert all(pixel == (0, 0) for row in result.fused for pixel in row)
    assert model.blend([0, 0, 0, 0], [7, 8, 9, 10]) == (0, 0)


def test_row_out_of_sync_drops_its_weight():
    meta, registers, heights, images, samples, _ = load_case("odd5")
    cameras = registers.strip_start()
    sync = [True, [True, False, True, True, False], True, [False] * 5]
    result = model.fuse_strip(cameras, registers.norm_s, heights, images, in_sync=sync)
    for y in range(meta[0]):
        for x in range(model.WIDTH):
            index = y * model.WIDTH + x
            weights = []
            values = []
            for c, flags in enumerate(sync):
                in_sync = flags if isinstance(flags, bool) else flags[y]
                word = samples[c][index]
                ok = in_sync and word >> 32 & 1
                weights.append(word >> 16 & 0xFFFF if ok else 0)
                values.append(word & 0xFFFF if ok else 0)
                assert result.samples[c][y][x].value == values[-1]
            assert result.fused[y][x] == model.blend(weights, values)


def test_blend_of_equal_samples():
    rng = random.Random(17)
    for _ in range(2000):
        weights = [rng.randrange(0, 1024) for _ in range(4)]
        value = rng.getrandbits(16)
        intensity, weight = model.blend(weights, [value] * 4)
        assert weight == sum(weights) << 4 < 2**16
        assert intensity == (value if sum(weights) else 0)


def test_feed_matches_replicated_edges():
    rng = random.Random(19)
    for rows in (1, 2, 5):
        heights = [[rng.getrandbits(16) for _ in range(model.WIDTH)] for _ in range(rows)]
        fed = list(model.feed_neighbourhoods(heights))
        assert [(x, y) for x, y, *_ in fed] == [(x, y) for x, y, _, _ in model.output_order(rows)]
        for x, y, left, centre, right, above, below in fed:
            assert centre == heights[y][x]
            assert model.gradients(heights, x, y) == (right - left, below - above)


def test_output_order_markers():
    order = list(model.output_order(3))
    assert len(order) == 3 * 256
    assert [(x, y) for x, y, first, _ in order if first] == [(0, 0)]
    assert [(x, y) for x, y, _, last in order if last] == [(255, 2)]


# Registers

def test_register_image_round_trip():
    registers = model.RegisterFile()
    for addr, data in model.config_writes(0xB, 0x20, 800, REALISTIC):
        registers.write(addr, data)
    assert registers.pending == 0xF
    assert all(s.m == [[0] * 4] * 3 for cam in registers.active for s in cam)
    cameras = registers.strip_start()
    assert registers.pending == 0
    assert [c.enable for c in cameras] == [True, True, False, True]
    for decoded, intended in zip(cameras, REALISTIC):
        assert decoded.view == intended.view
        for a, b in zip(decoded.sets, intended.sets):
            assert (a.m, a.lo, a.hi) == (b.m, b.lo, b.hi)


def test_register_sign_extension_and_errors():
    registers = model.RegisterFile()
    registers.write(model.addr_coef(1, 0, 4), 0x000FFFFF)
    registers.write(model.addr_coef(1, 0, 6), 0xFFFF8000)
    registers.write(model.addr_coef(1, 0, 12), 0x0000C814)
    registers.write(model.addr_view(2, 1), 0xE000)
    target = registers.shadow[1][0]
    assert target.m[1][0] == -1
    assert target.m[1][2] == -32768
    assert (target.lo, target.hi) == (0x14, 0xC8)
    assert registers.view[2][1] == -8192
    for addr in (model.addr_coef(0, 0, 13), 0x000, 0x01C):
        with pytest.raises(ValueError):
            registers.write(addr, 1)


def test_floor_register():
    registers = model.RegisterFile()
    assert registers.w_floor == 0
    registers.write(model.ADDR_W_FLOOR, 0xFFFFFFFF)
    assert registers.w_floor == 0x3FF
    registers.write(model.ADDR_W_FLOOR, 0x00000C25)
    assert registers.w_floor == 0x025


def test_config_without_floor_is_release_2_0():
    writes = model.config_writes(0xF, 0x40, 800, REALISTIC)
    assert model.ADDR_W_FLOOR not in [addr for addr, _ in writes]
    floored = model.config_writes(0xF, 0x40, 800, REALISTIC, 0)
    assert floored[3] == (model.ADDR_W_FLOOR, 0)
    assert floored[:3] + floored[4:] == writes


def test_missing_sets_give_errors():
    registers = model.RegisterFile()
    for camera in range(4):
        for coef_set in range(model.COEF_SETS, 4):
            for register in (0, 12):
                with pytest.raises(ValueError):
                    registers.write(model.addr_coef(camera, coef_set, register), 1)


# Generated cases

def test_cases_are_current():
    outputs, _ = gen_cases.build_all()
    for name, text in outputs.items():
        path = CASES_DIR / name
        assert path.is_file(), f"{path} is missing, run model/gen_cases.py"
        assert path.read_text() == text, f"{path} differs, run model/gen_cases.py"


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_format_and_blend(name):
    meta, _, heights, images, samples, expect = load_case(name)
    rows = meta[0]
    assert len(meta) == 16 and meta[8:] == [0] * 8
    assert meta[7] == rows + 14
    assert meta[6] == 3 + 12 + 4 * model.COEF_SETS * 13 + 1
    assert len(heights) == rows and len(expect) == rows * 256
    assert all(len(image) == rows + 14 for image in images)
    config = read_hex(CASES_DIR / name / "config.hex")
    assert len(config) == meta[6] and config[-1] == (0x014 << 32 | 0xF)
    coef = [word >> 32 for word in config if 0x100 <= word >> 32 < 0x500]
    assert len(coef) == 4 * 13 * model.COEF_SETS
    assert all((addr & 0xFF) >> 6 < model.COEF_SETS for addr in coef)
    assert all(word < 2**33 and word >> 16 & 0xFFFF <= 1023 for s in samples for word in s)
    for index, fused in enumerate(expect):
        weights = [s[index] >> 16 & 0xFFFF if s[index] >> 32 & 1 else 0 for s in samples]
        values = [s[index] & 0xFFFF for s in samples]
        assert all(v == 0 for s, v in zip(samples, values) if not s[index] >> 32 & 1)
        intensity, weight = model.blend(weights, values)
        assert fused == intensity << 16 | weight


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_samples_match_model(name):
    assert sample_mismatches(name) == 0


def test_workload_valid_fraction():
    _, statistics = gen_cases.build_all()
    for name in ("workload_a", "workload_b", "odd3", "odd5", "commit_a", "commit_b"):
        assert min(statistics[name]["valid"]) > 0.9


def test_workload_weights_vary():
    for name in ("workload_a", "workload_b"):
        samples = load_case(name)[4]
        for words in samples:
            weights = [word >> 16 & 0xFFFF for word in words]
            assert max(weights) - min(weights) > 400
            assert len(set(weights)) > 300


def test_flat_case_weights():
    meta, registers, _, _, samples, expect = load_case("flat")
    normal = model.surface_normal(0, 0, registers.norm_s)
    for c, words in enumerate(samples):
        weight = model.facing_weight(normal, registers.view[c])
        assert weight == (511 * (registers.view[c][2] >> 5)) >> 8
        assert {word >> 16 & 0xFFFF for word in words} == {weight}
    full = sum(model.facing_weight(normal, view) for view in registers.view) << 4
    assert max(word & 0xFFFF for word in expect) == full


def test_steep_case_clamps_and_zero_q():
    meta, registers, heights, _, _, _ = load_case("steep")
    assert registers.norm_s == 0
    zero_q = 0
    clamped = 0
    for y in range(meta[0]):
        for x in range(model.WIDTH):
            dx, dy = model.gradients(heights, x, y)
            terms = model.normal_terms(dx, dy, 0)
            q = model.normal_q(*terms)
            if q == 0:
                zero_q += 1
                continue
            k, _, r1 = model.rsqrt(q)
            dxs, dys, ss = terms
            raw = [(t * r1) >> (13 - k) for t in (-dxs, -dys, ss)]
            clamped += any(abs(n) > 511 for n in raw)
    assert zero_q > 0 and clamped > 0


def test_edges_cover_every_limit():
    cases = {case.name: case for case in gen_cases.build_cases()}
    case = cases["edges"]
    _, cameras, result = gen_cases.run_case(case)
    coverage = gen_cases.edge_coverage(cameras, result.samples)
    assert all(count > 0 for count in coverage.values()), coverage

    meta, _, _, _, samples, _ = load_case("edges")
    lo, hi = gen_cases.EDGE_SPAN_E
    columns = [x for x in range(model.WIDTH) if not lo <= x <= hi]
    assert columns[0] == 0 and columns[-1] == 255
    assert all(samples[1][y * model.WIDTH + x] >> 32 == 0 for y in range(meta[0]) for x in columns)


def test_commit_cases_differ_only_in_coefficients():
    folder_a = CASES_DIR / "commit_a"
    folder_b = CASES_DIR / "commit_b"
    for name in ["height.hex"] + [f"cam_{c}.hex" for c in model.CAMERAS]:
        assert (folder_a / name).read_text() == (folder_b / name).read_text()
    config_a = read_hex(folder_a / "config.hex")
    config_b = read_hex(folder_b / "config.hex")
    changed = {a >> 32 for a, b in zip(config_a, config_b) if a != b}
    assert len(config_a) == len(config_b) and changed
    assert all(0x100 <= addr < 0x500 for addr in changed)
    expect_a = read_hex(folder_a / "expect.hex")
    expect_b = read_hex(folder_b / "expect.hex")
    assert sum(a != b for a, b in zip(expect_a, expect_b)) > 0.9 * len(expect_a)


# Floor cases

def case_floor(name):
    config = read_hex(CASES_DIR / name / "config.hex")
    floors = [word & 0xFFFFFFFF for word in config if word >> 32 == model.ADDR_W_FLOOR]
    assert len(floors) == 1
    return floors[0]


def floored_blend(samples, index, w_floor, kept=lambda w, f: w >= f):
    weights = []
    values = []
    for s in samples:
        word = s[index]
        weight = word >> 16 & 0xFFFF
        ok = word >> 32 & 1 and kept(weight, w_floor)
        weights.append(weight if ok else 0)
        values.append(word & 0xFFFF)
    intensity, weight = model.blend(weights, values)
    return intensity << 16 | weight


@pytest.mark.parametrize("name", FLOOR_NAMES)
def test_floor_case_format(name):
    meta, registers, _, _, samples, expect = load_case(name)
    config = read_hex(CASES_DIR / name / "config.hex")
    assert meta[6] == len(config) == 3 + 1 + 12 + 4 * model.COEF_SETS * 13 + 1
    assert config[3] >> 32 == model.ADDR_W_FLOOR
    assert registers.w_floor == case_floor(name)
    assert all(word < 2**33 and word >> 16 & 0xFFFF <= 1023 for s in samples for word in s)
    for index, fused in enumerate(expect):
        assert fused == floored_blend(samples, index, registers.w_floor)


@pytest.mark.parametrize("name", FLOOR_NAMES)
def test_floor_case_matches_model(name):
    assert sample_mismatches(name) == 0
    _, registers, heights, images, _, expect = load_case(name)
    cameras = registers.strip_start()
    result = model.fuse_strip(cameras, registers.norm_s, heights, images,
                              w_floor=registers.w_floor)
    assert [i << 16 | w for row in result.fused for i, w in row] == expect


@pytest.mark.parametrize("name", FLOOR_NAMES)
def test_floor_case_has_ties(name):
    samples = load_case(name)[4]
    w_floor = case_floor(name)
    weights = [word >> 16 & 0xFFFF for s in samples for word in s if word >> 32 & 1]
    assert sum(w == w_floor for w in weights) >= 20
    assert sum(w < w_floor for w in weights) >= 1000
    if w_floor < 1023:
        assert sum(w > w_floor for w in weights) >= 1000
    assert len(set(weights)) > 200


def test_full_floor_case():
    meta, registers, _, _, samples, expect = load_case("floor/full")
    assert registers.w_floor == 1023
    weights = [word >> 16 & 0xFFFF for s in samples for word in s if word >> 32 & 1]
    assert min(weights) < 100
    kept = [sum(s[i] >> 32 & 1 and s[i] >> 16 & 0xFFFF == 1023 for s in samples)
            for i in range(meta[0] * model.WIDTH)]
    assert set(kept) == {0, 1, 2, 3, 4}
    assert all((fused == 0) == (count == 0) for fused, count in zip(expect, kept))
    assert max(fused & 0xFFFF for fused in expect) == 4 * 1023 << 4


def test_mid_strip_floor_pair():
    folder_a = CASES_DIR / "floor/tie"
    folder_b = CASES_DIR / "floor/raised"
    for name in ["height.hex"] + [f"cam_{c}.hex" for c in model.CAMERAS] + \
            [f"sample_{c}.hex" for c in model.CAMERAS]:
        assert (folder_a / name).read_text() == (folder_b / name).read_text()
    config_a = read_hex(folder_a / "config.hex")
    config_b = read_hex(folder_b / "config.hex")
    assert [a != b for a, b in zip(config_a, config_b)] == [i == 3 for i in range(len(config_a))]
    assert case_floor("floor/tie") < case_floor("floor/raised")
    expect_a = read_hex(folder_a / "expect.hex")
    expect_b = read_hex(folder_b / "expect.hex")
    # each row holds pixels that tell the two floors apart
    for y in range(gen_cases.FLOOR_ROWS):
        row = slice(y * model.WIDTH, (y + 1) * model.WIDTH)
        assert sum(a != b for a, b in zip(expect_a[row], expect_b[row])) > model.WIDTH // 2


# A wrong formula must be caught

def test_inclusive_floor_is_caught():
    samples = load_case("floor/tie")[4]
    expect = load_case("floor/tie")[5]
    w_floor = case_floor("floor/tie")
    wrong = [floored_blend(samples, i, w_floor, lambda w, f: w > f) for i in range(len(expect))]
    assert sum(a != b for a, b in zip(wrong, expect)) >= 20


def test_wrong_lerp_is_caught():
    def lerp_truncating(a, b, f):
        return a + int((b - a) * f / 64)

    assert sample_mismatches("workload_a", lerp_truncating) > 0


def test_floating_normal_is_caught():
    def normal_floating(dx, dy, norm_s):
        length = sqrt(dx * dx + dy * dy + norm_s * norm_s)
        if length == 0:
            return None
        return tuple(model.clamp(floor(512 * t / length), -511, 511) for t in (-dx, -dy, norm_s))

    assert sample_mismatches("workload_a", normal_function=normal_floating) > 0
