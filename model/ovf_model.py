"""Bit-exact reference model of the Jonquil-OVF fusion engine."""

from dataclasses import dataclass, field
from math import isqrt

CAMERAS = ("n", "e", "s", "w")
COEF_SETS = 1
WIDTH = 256
BEATS = WIDTH // 4
WINDOW_ROWS = 15
SLOTS = 16
BANK_WORDS = 512


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Reciprocal seed, 2^17 over the middle of each interval of D[15:9]

def seed_entry(k):
    return (2**25 + 128 + k) // (257 + 2 * k)


SEED = [seed_entry(k) for k in range(128)]


# Reciprocal square root seed, floor(2^15 / sqrt(2 idx + 1) + 0.5)

def rseed_entry(idx):
    # floor(2^16 / sqrt(n)) is isqrt(2^32 // n), so the rounding needs no
    # floating point.
    return (isqrt(2**32 // (2 * idx + 1)) + 1) // 2


RSEED = {idx: rseed_entry(idx) for idx in range(32, 128)}


# Configuration

@dataclass
class CoefSet:
    m: list = field(default_factory=lambda: [[0] * 4 for _ in range(3)])
    lo: int = 0
    hi: int = 0

    def copy(self):
        return CoefSet([row[:] for row in self.m], self.lo, self.hi)


@dataclass
class Camera:
    enable: bool = True
    view: tuple = (0, 0, 0)
    sets: list = field(default_factory=lambda: [CoefSet() for _ in range(COEF_SETS)])


COEF_WIDTHS = (20, 20, 16, 32)

ADDR_CTRL = 0x004
ADDR_PRIME_LIMIT = 0x00C
ADDR_NORM_S = 0x010
ADDR_COMMIT = 0x014
ADDR_W_FLOOR = 0x018


def addr_view(camera, axis):
    return 0x020 + 16 * camera + 4 * axis


def addr_coef(camera, coef_set, register):
    return 0x100 + 256 * camera + 64 * coef_set + 4 * register


def coef_register_value(coef_set, register):
    if register == 12:
        return (coef_set.lo & 0xFF) | (coef_set.hi & 0xFF) << 8
    row, col = divmod(register, 4)
    return coef_set.m[row][col] & 0xFFFFFFFF


class RegisterFile:
    """Writable registers with shadow and active coefficient sets."""

    def __init__(self):
        self.ctrl = 0xF
        self.prime_limit = 0x0040
        self.norm_s = 0
        self.w_floor = 0
        self.view = [[0, 0, 0] for _ in CAMERAS]
        self.shadow = [[CoefSet() for _ in range(COEF_SETS)] for _ in CAMERAS]
        self.active = [[CoefSet() for _ in range(COEF_SETS)] for _ in CAMERAS]
        self.pending = 0

    def write(self, addr, data):
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        if addr == ADDR_CTRL:
            self.ctrl = data & 0xF
        elif addr == ADDR_PRIME_LIMIT:
            self.prime_limit = data & 0xFFFF
        elif addr == ADDR_NORM_S:
            self.norm_s = data & 0xFFFF
        elif addr == ADDR_COMMIT:
            self.pending |= data & 0xF
        elif addr == ADDR_W_FLOOR:
            self.w_floor = data & 0x3FF
        elif 0x020 <= addr < 0x060 and (addr & 0xF) < 0xC:
            camera, offset = divmod(addr - 0x020, 16)
            self.view[camera][offset // 4] = signed(data, 16)
        elif 0x100 <= addr < 0x500:
            camera, offset = divmod(addr - 0x100, 256)
            coef_set, register = divmod(offset // 4, 16)
            if coef_set >= COEF_SETS or register > 12:
                raise ValueError(f"no coefficient register at 0x{addr:03x}")
            target = self.shadow[camera][coef_set]
            if register == 12:
                target.lo = data & 0xFF
                target.hi = data >> 8 & 0xFF
            else:
                row, col = divmod(register, 4)
                target.m[row][col] = signed(data, COEF_WIDTHS[col])
        else:
            raise ValueError(f"no writable register at 0x{addr:03x}")

    def strip_start(self):
        for camera in range(len(CAMERAS)):
            if self.pending >> camera & 1:
                self.active[camera] = [s.copy() for s in self.shadow[camera]]
        self.pending = 0
        return [Camera(bool(self.ctrl >> c & 1), tuple(self.view[c]),
                       [s.copy() for s in self.active[c]])
                for c in range(len(CAMERAS))]


def config_writes(ctrl, prime_limit, norm_s, cameras, w_floor=None):
    """Register writes of a strip. Without w_floor, W_FLOOR keeps its reset value 0."""
    writes = [(ADDR_CTRL, ctrl), (ADDR_PRIME_LIMIT, prime_limit), (ADDR_NORM_S, norm_s)]
    if w_floor is not None:
        writes.append((ADDR_W_FLOOR, w_floor))
    for c, camera in enumerate(cameras):
        for axis in range(3):
            writes.append((addr_view(c, axis), camera.view[axis] & 0xFFFFFFFF))
    for c, camera in enumerate(cameras):
        for j, coef_set in enumerate(camera.sets):
            for register in range(13):
                writes.append((addr_coef(c, j, register), coef_register_value(coef_set, register)))
    writes.append((ADDR_COMMIT, 0xF))
    return writes


# Partition arithmetic

def span_select(sets, x):
    for j, coef_set in enumerate(sets):
        if coef_set.lo <= x <= coef_set.hi:
            return j, True
    return 0, False


def depth_products(coef_set, x, y, h):
    return tuple(row[0] * x + row[1] * y + row[2] * h + row[3] for row in coef_set.m)


def w_check(p2):
    return 2**16 <= p2 < 2**17


def reciprocal(d):
    d &= 0x1FFFF
    idx = d >> 9 & 0x7F
    r0 = SEED[idx]
    e = (d * r0) >> 16
    t = 2**18 - e
    return (r0 * t) >> 17


def coordinate_check(value8):
    return -2**17 <= value8 < 2**17


def coordinate_products(p0, p1, r1):
    u8 = p0 >> 8
    v8 = p1 >> 8
    u6 = (signed(u8, 18) * r1) >> 19
    v6 = (signed(v8, 18) * r1) >> 19
    return u8, v8, u6, v6


def footprint(u6, v6):
    return u6 >> 6, u6 & 63, v6 >> 6, v6 & 63


def footprint_check(u0, v0):
    return 0 <= u0 <= 254 and 0 <= v0 <= 13


def lerp(a, b, f):
    return a + (((b - a) * f + 32) >> 6)


def interpolate(p00, p01, p10, p11, fu, fv, lerp_function=lerp):
    top = lerp_function(p00, p01, fu)
    bottom = lerp_function(p10, p11, fu)
    return lerp_function(top, bottom, fv)


# Window banks

BANK_NAMES = ("bank_e0", "bank_e1", "bank_o0", "bank_o1")


def bank_name(slot_parity, column_parity):
    return f"bank_{'eo'[slot_parity]}{column_parity}"


def gather_address(head, v, x):
    slot = (head + v) % SLOTS
    word = (slot >> 1) * BEATS + (x >> 2)
    half = (x >> 1) & 1
    return bank_name(slot & 1, x & 1), word, half


def footprint_addresses(head, v0, u0):
    return [gather_address(head, v0 + dv, u0 + du) for dv in (0, 1) for du in (0, 1)]


class WindowBanks:
    """The four banks of one partition, written by beats and read by footprint."""

    def __init__(self):
        self.banks = {name: [0] * BANK_WORDS for name in BANK_NAMES}

    def write_beat(self, count, beat, pixels):
        slot = count % SLOTS
        word = (slot >> 1) * BEATS + beat
        parity = slot & 1
        even = self.banks[bank_name(parity, 0)]
        odd = self.banks[bank_name(parity, 1)]
        even[word] = pixels[0] | pixels[2] << 16
        odd[word] = pixels[1] | pixels[3] << 16

    def write_row(self, count, row):
        for beat in range(BEATS):
            self.write_beat(count, beat, row[4 * beat:4 * beat + 4])

    def read_footprint(self, head, v0, u0):
        pixels = []
        for name, word, half in footprint_addresses(head, v0, u0):
            pixels.append(self.banks[name][word] >> (16 * half) & 0xFFFF)
        return tuple(pixels)


@dataclass
class Sample:
    ok: bool
    value: int
    coef_set: int = 0
    span_ok: bool = False
    p: tuple = (0, 0, 0)
    w_ok: bool = False
    r1: int = 0
    u8: int = 0
    v8: int = 0
    uv_ok: bool = False
    u0: int = 0
    fu: int = 0
    v0: int = 0
    fv: int = 0
    footprint_ok: bool = False


def partition_sample(sets, x, y, h, window, in_sync=True, lerp_function=lerp):
    """One sample. window(v, u) returns camera pixel u of window row v."""
    j, span_ok = span_select(sets, x)
    p = depth_products(sets[j], x, y, h)
    w_ok = w_check(p[2])
    r1 = reciprocal(p[2])
    u8, v8, u6, v6 = coordinate_products(p[0], p[1], r1)
    uv_ok = coordinate_check(u8) and coordinate_check(v8)
    u0, fu, v0, fv = footprint(u6, v6)
    fp_ok = footprint_check(u0, v0)
    ok = in_sync and span_ok and w_ok and uv_ok and fp_ok
    value = 0
    if ok:
        pixels = (window(v0, u0), window(v0, u0 + 1), window(v0 + 1, u0), window(v0 + 1, u0 + 1))
        value = interpolate(*pixels, fu, fv, lerp_function)
    return Sample(ok, value, j, span_ok, p, w_ok, r1, u8, v8, uv_ok, u0, fu, v0, fv, fp_ok)


def partition_strip(sets, heights, camera_rows, in_sync=True, lerp_function=lerp):
    """Samples of one camera for a strip; height row r reads camera rows r to r + 14.

    in_sync is one flag for the strip or a list with one flag per row.
    """
    rows = len(heights)
    sync = [in_sync] * rows if isinstance(in_sync, bool) else list(in_sync)
    strip = []
    for y, row in enumerate(heights):
        window = lambda v, u, y=y: camera_rows[y + v][u]
        strip.append([partition_sample(sets, x, y, h, window, sync[y], lerp_function)
                      for x, h in enumerate(row)])
    return strip


# Height feed

def height_at(heights, x, y):
    y = clamp(y, 0, len(heights) - 1)
    x = clamp(x, 0, WIDTH - 1)
    return heights[y][x]


def feed_neighbourhoods(heights):
    """Line-buffer view of the feed, yielding (x, y, left, centre, right, above, below).

    Row y is fed while row y + 1 arrives, and the last row is fed by the flush,
    which repeats its own row as the lower neighbour.
    """
    rows = len(heights)
    buffers = [list(heights[0]), list(heights[0])]
    current = 0
    for y in range(rows):
        incoming = heights[y + 1] if y + 1 < rows else buffers[current]
        row_y = buffers[current]
        row_above = buffers[1 - current]
        for x in range(WIDTH):
            left = row_y[max(x - 1, 0)]
            right = row_y[min(x + 1, WIDTH - 1)]
            yield x, y, left, row_y[x], right, row_above[x], incoming[x]
        if y + 1 < rows:
            buffers[1 - current] = list(incoming)
            current = 1 - current


# Top arithmetic

def gradients(heights, x, y):
    dx = height_at(heights, x + 1, y) - height_at(heights, x - 1, y)
    dy = height_at(heights, x, y + 1) - height_at(heights, x, y - 1)
    return dx, dy


def block_shift(dx, dy, norm_s):
    largest = max(abs(dx), abs(dy), norm_s)
    return max(0, largest.bit_length() - 10)


def normal_terms(dx, dy, norm_s):
    sh = block_shift(dx, dy, norm_s)
    return dx >> sh, dy >> sh, norm_s >> sh


def normal_q(dxs, dys, ss):
    return dxs * dxs + dys * dys + ss * ss


def normal_exponent(q):
    k = 10
    while k > 0 and q * 4**k >= 2**22:
        k -= 1
    return k


def rsqrt_mantissa(m):
    r0 = RSEED[m >> 7]
    s = (r0 * r0) >> 12
    p = (m * s) >> 12
    t = 3 * 2**12 - p
    return (r0 * t) >> 13


def rsqrt(q):
    k = normal_exponent(q)
    m = (q * 4**k) >> 8
    return k, m, rsqrt_mantissa(m)


def surface_normal(dx, dy, norm_s):
    """(NX, NY, NZ) in Q0.9, or None when q = 0."""
    dxs, dys, ss = normal_terms(dx, dy, norm_s)
    q = normal_q(dxs, dys, ss)
    if q == 0:
        return None
    k, _, r1 = rsqrt(q)
    shift = 13 - k
    nx = clamp((-dxs * r1) >> shift, -511, 511)
    ny = clamp((-dys * r1) >> shift, -511, 511)
    nz = clamp((ss * r1) >> shift, -511, 511)
    return nx, ny, nz


def view_terms(view):
    return tuple(component >> 5 for component in view)


def apply_floor(weight, w_floor):
    return 0 if weight < w_floor else weight


def facing_weight(normal, view, w_floor=0):
    if normal is None:
        return 0
    vx, vy, vz = view_terms(view)
    dot = normal[0] * vx + normal[1] * vy + normal[2] * vz
    return apply_floor(clamp(dot >> 8, 0, 1023), w_floor)


def blend(weights, values):
    sw = sum(weights)
    sv = sum(w * s for w, s in zip(weights, values))
    intensity = sv // sw if sw else 0
    return intensity, sw << 4


def output_order(rows):
    for y in range(rows):
        for x in range(WIDTH):
            yield x, y, (x, y) == (0, 0), (x, y) == (WIDTH - 1, rows - 1)


@dataclass
class StripResult:
    samples: list
    facing: list
    fused: list


def fuse_strip(cameras, norm_s, heights, camera_images, in_sync=(True,) * 4,
               lerp_function=lerp, normal_function=surface_normal, w_floor=0):
    """Fused strip. camera_images[c] holds the N + 14 rows of camera strip c.

    facing holds the clamped weights before the floor, as the sample files carry them.
    """
    rows = len(heights)
    samples = []
    for cam, image, sync in zip(cameras, camera_images, in_sync):
        sync_rows = [sync] * rows if isinstance(sync, bool) else list(sync)
        sync_rows = [cam.enable and flag for flag in sync_rows]
        samples.append(partition_strip(cam.sets, heights, image, sync_rows, lerp_function))
    facing = [[[0] * WIDTH for _ in range(rows)] for _ in cameras]
    fused = [[None] * WIDTH for _ in range(rows)]
    for x, y, _, _ in output_order(rows):
        dx, dy = gradients(heights, x, y)
        normal = normal_function(dx, dy, norm_s)
        weights = []
        values = []
        for c, cam in enumerate(cameras):
            w = facing_weight(normal, cam.view)
            facing[c][y][x] = w
            sample = samples[c][y][x]
            weights.append(apply_floor(w, w_floor) if sample.ok else 0)
            values.append(sample.value)
        fused[y][x] = blend(weights, values)
    return StripResult(samples, facing, fused)
