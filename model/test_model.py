"""Checks of the reference model and of the generated test cases."""

import random
import sys
from math import sqrt
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import ovf_model as model  # noqa: E402

CASES_DIR = gen_cases.CASES_DIR
CASE_NAMES = ("workload_a", "workload_b", "odd3", "odd5", "edges",
              "commit_a", "commit_b", "flat", "steep")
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


def sample_mismatches(name, lerp_function=model.lerp):
    meta, registers, heights, images, samples, _ = load_case(name)
    cameras = registers.strip_start()
    result = model.fuse_strip(cameras, registers.norm_s, heights, images,
                              lerp_function=lerp_function)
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
    for idx, value in model.RSEED.items():
        assert value == int(2**19 / sqrt(2 * idx + 1) + 0.5)


def test_rsqrt_accuracy():
    rng = random.Random(7)
    values = list(range(1, 4000)) + [rng.randrange(1, 3 * 2**32) for _ in range(20000)]
    for q in values:
        k, m, r1 = model.rsqrt(q)
        assert 2**14 <= m < 2**16
        assert r1 <= 2**16
        assert abs(r1 * 2.0**(k - 33) * sqrt(q) - 1) < 1e-4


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
    for norm_s in (1, 7, 800, 4096, 65535):
        nx, ny, nz = model.surface_normal(0, 0, norm_s)
        assert (nx, ny) == (0, 0)
        assert 32760 <= nz <= 32767


def test_normal_is_unit_length():
    rng = random.Random(13)
    for _ in range(20000):
        dx = rng.randrange(-65535, 65536)
        dy = rng.randrange(-65535, 65536)
        norm_s = rng.randrange(1, 65536)
        nx, ny, nz = model.surface_normal(dx, dy, norm_s)
        assert abs((nx * nx + ny * ny + nz * nz) / 2**30 - 1) < 2e-3


def test_zero_q_gives_zero_weights():
    normal = model.surface_normal(0, 0, 0)
    assert normal is None
    assert all(model.facing_weight(normal, camera.view) == 0 for camera in REALISTIC)
    assert model.blend([0, 0, 0, 0], [100, 200, 300, 400]) == (0, 0)


def test_normal_clamp():
    k, _, r1 = model.rsqrt(model.normal_q(3000, 0, 0))
    assert (-3000 * r1) >> (18 - k) < -32767
    assert model.surface_normal(3000, 0, 0)[0] == -32767


def test_flat_weights_are_view_z():
    for camera in REALISTIC:
        weight = model.facing_weight(model.surface_normal(0, 0, gen_cases.NORM_S), camera.view)
        assert weight == (32767 * camera.view[2]) >> 13
        assert abs(weight - 4 * camera.view[2]) < 8


def test_facing_weight_clamps():
    assert model.facing_weight((32767, 0, 0), (-8192, 0, 14189)) == 0
    assert model.facing_weight((0, 0, 32767), (0, 0, 16384)) == 65534
    assert model.facing_weight((0, 0, 32767), (0, 0, 32767)) == 65535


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
        weights = [rng.randrange(0, 65536) for _ in range(4)]
        value = rng.getrandbits(16)
        intensity, weight = model.blend(weights, [value] * 4)
        assert weight == sum(weights) >> 2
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
    registers.write(model.addr_coef(1, 1, 4), 0x000FFFFF)
    registers.write(model.addr_coef(1, 1, 6), 0xFFFF8000)
    registers.write(model.addr_coef(1, 1, 12), 0x0000C814)
    registers.write(model.addr_view(2, 1), 0xE000)
    target = registers.shadow[1][1]
    assert target.m[1][0] == -1
    assert target.m[1][2] == -32768
    assert (target.lo, target.hi) == (0x14, 0xC8)
    assert registers.view[2][1] == -8192
    for addr in (model.addr_coef(0, 0, 13), model.addr_coef(0, 2, 0), 0x000, 0x018):
        with pytest.raises(ValueError):
            registers.write(addr, 1)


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


def test_edges_cover_every_limit():
    cases = {case.name: case for case in gen_cases.build_cases()}
    case = cases["edges"]
    _, cameras, result = gen_cases.run_case(case)
    coverage = gen_cases.edge_coverage(result.samples)
    assert all(count > 0 for count in coverage.values()), coverage
    assert gen_cases.overlap_uses_lower_set(cameras, result.samples) > 0


def test_commit_cases_differ_only_in_coefficients():
    folder_a = CASES_DIR / "commit_a"
    folder_b = CASES_DIR / "commit_b"
    for name in ["height.hex"] + [f"cam_{c}.hex" for c in model.CAMERAS]:
        assert (folder_a / name).read_text() == (folder_b / name).read_text()
    assert read_hex(folder_a / "config.hex") != read_hex(folder_b / "config.hex")
    expect_a = read_hex(folder_a / "expect.hex")
    expect_b = read_hex(folder_b / "expect.hex")
    assert sum(a != b for a, b in zip(expect_a, expect_b)) > 0.9 * len(expect_a)


# A wrong formula must be caught

def test_wrong_lerp_is_caught():
    def lerp_truncating(a, b, f):
        return a + int((b - a) * f / 64)

    assert sample_mismatches("workload_a", lerp_truncating) > 0
