"""Grassquit-EIS reference model"""

import math

MASK32 = 0xFFFFFFFF


# Source image

def source_sample(buffer_id, plane, x, y, generation=0):
    """Return the P010 source sample that the testbench's memory also serves.

    The sample of buffer ``b``, plane ``p`` (0 luma, 1 chroma) at column ``x``
    and row ``y``, in the buffer's content generation ``g``, is, with all
    arithmetic modulo 2^32::

        key = x | y << 13 | p << 26 | b << 27
        h   = (key ^ g * 0x27D4EB2F) * 0x9E3779B1
        h   = h ^ (h >> 15)
        h   = h * 0x85EBCA77
        h   = h ^ (h >> 13)
        sample = (h >> 22) << 6

    For the chroma plane ``x`` is the index in the interleaved row, so U of UV
    pair ``c`` is at x = 2c and V at x = 2c + 1. A buffer holds generation 0
    until firmware writes another frame into it, and each such write moves it
    to the next generation.
    """
    key = (x | (y << 13) | (plane << 26) | (buffer_id << 27)) & MASK32
    key ^= (generation * 0x27D4EB2F) & MASK32
    h = (key * 0x9E3779B1) & MASK32
    h ^= h >> 15
    h = (h * 0x85EBCA77) & MASK32
    h ^= h >> 13
    return (h >> 22) << 6


def source_value(buffer_id, plane, x, y, generation=0):
    return source_sample(buffer_id, plane, x, y, generation) >> 6


# Fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# Coefficient table

def catmull_rom_taps(phase):
    t = phase / 32.0
    weights = [
        (-t ** 3 + 2 * t ** 2 - t) / 2,
        (3 * t ** 3 - 5 * t ** 2 + 2) / 2,
        (-3 * t ** 3 + 4 * t ** 2 + t) / 2,
        (t ** 3 - t ** 2) / 2,
    ]
    taps = [int(math.floor(w * 64 + 0.5)) for w in weights]

    # Put the rounding error on the largest tap so that each phase sums to 64
    largest = max(range(4), key=lambda k: taps[k])
    taps[largest] += 64 - sum(taps)
    return taps


def coefficient_table():
    return [catmull_rom_taps(phase) for phase in range(32)]


def coefficient_word(taps):
    word = 0
    for k, tap in enumerate(taps):
        word |= (tap & 0xFF) << (8 * k)
    return word


# Keyframes

def homography(shift_x=0.0, shift_y=0.0, roll_deg=0.0, scale=1.0,
               perspective_x=0.0, perspective_y=0.0, center=(0.0, 0.0)):
    """Map an output luma position to a source one.

    The roll and scale turn about ``center``; the shift is added in source
    pixels; the perspective terms go into the bottom row.
    """
    angle = math.radians(roll_deg)
    cos_a = math.cos(angle) / scale
    sin_a = math.sin(angle) / scale
    cx, cy = center
    h = [
        [cos_a, -sin_a, cx - cos_a * cx + sin_a * cy + shift_x],
        [sin_a, cos_a, cy - sin_a * cx - cos_a * cy + shift_y],
        [perspective_x, perspective_y, 1.0],
    ]
    return h


def keyframe_words(h, parity, first, last):
    norm = h[2][2]
    m = [[value / norm for value in row] for row in h]

    def fixed(value, fraction_bits, bits):
        scaled = int(math.floor(value * (1 << fraction_bits) + 0.5))
        limit = 1 << (bits - 1)
        if not -limit <= scaled < limit:
            raise ValueError("homography term out of range")
        return scaled

    flags = (parity & 1) | (int(first) << 1) | (int(last) << 2)
    words = [
        fixed(m[0][0], 24, 32) & MASK32,
        fixed(m[0][1], 24, 32) & MASK32,
        fixed(m[0][2], 16, 32) & MASK32,
        fixed(m[1][0], 24, 32) & MASK32,
        fixed(m[1][1], 24, 32) & MASK32,
        fixed(m[1][2], 16, 32) & MASK32,
        ((fixed(m[2][0], 36, 24) & 0xFFFFFF) << 8) | flags,
        (fixed(m[2][1], 36, 24) & 0xFFFFFF) << 8,
    ]
    return words


# Projective divide

def divide(numerator, denominator):
    quotient = (abs(numerator) << 28) // denominator
    quotient = min(quotient, (1 << 31) - 1)
    return -quotient if numerator < 0 else quotient


def vertex_row(words, row_index, stripes):
    h00 = to_signed(words[0], 32)
    h01 = to_signed(words[1], 32)
    h02 = to_signed(words[2], 32)
    h10 = to_signed(words[3], 32)
    h11 = to_signed(words[4], 32)
    h12 = to_signed(words[5], 32)
    h20 = to_signed(words[6] >> 8, 24)
    h21 = to_signed(words[7] >> 8, 24)
    v = 32 * row_index
    vertices = []
    for i in range(8 * stripes + 1):
        u = 32 * i
        x_num = h00 * u + h01 * v + (h02 << 8)
        y_num = h10 * u + h11 * v + (h12 << 8)
        w = h20 * u + h21 * v + (1 << 36)
        if w < (1 << 26):
            w = 1 << 26
        vertices.append((divide(x_num, w), divide(y_num, w)))
    return vertices


# Mesh interpolation

def luma_position(top, bottom, stripe, col, row):
    c = 2 * stripe + (col >> 5)
    fx = col & 31
    fy = row
    weights = ((32 - fx) * (32 - fy), fx * (32 - fy), (32 - fx) * fy, fx * fy)
    corners = (top[c], top[c + 1], bottom[c], bottom[c + 1])
    px = sum(w * v[0] for w, v in zip(weights, corners))
    py = sum(w * v[1] for w, v in zip(weights, corners))
    return px >> 10, py >> 10


def chroma_position(top, bottom, stripe, pair, row):
    c = 2 * stripe + (pair >> 4)
    fx = 2 * (pair & 15)
    fy2 = 4 * row + 1
    weights = ((32 - fx) * (64 - fy2), fx * (64 - fy2), (32 - fx) * fy2, fx * fy2)
    corners = (top[c], top[c + 1], bottom[c], bottom[c + 1])
    px = sum(w * v[0] for w, v in zip(weights, corners))
    py = sum(w * v[1] for w, v in zip(weights, corners))
    lx = px >> 11
    ly = py >> 11
    return lx >> 1, (ly - 32768) >> 1


# Window and clamp

def window(position, size):
    integer = position >> 16
    phase = (position >> 11) & 31
    origin = integer - 1
    block = clamp(origin, 0, size - 4)
    shift = clamp(origin - block, -3, 3)
    return block, shift, phase


# Bicubic filter

def bicubic(samples, dx, dy, px, py, table):
    tx = [clamp(k + dx, 0, 3) for k in range(4)]
    ty = [clamp(k + dy, 0, 3) for k in range(4)]
    hsum = [sum(table[px][k] * samples[r][tx[k]] for k in range(4)) for r in range(4)]
    vsum = sum(table[py][k] * hsum[ty[k]] for k in range(4))
    return clamp((vsum + 2048) >> 12, 0, 1023)


class Frame:
    """One frame: geometry, source buffer and its content generation, parity
    and its B+1 keyframes."""

    def __init__(self, stripes, bands, buffer_id, parity, matrices, generation=0):
        self.stripes = stripes
        self.bands = bands
        self.buffer_id = buffer_id
        self.generation = generation
        self.parity = parity
        if len(matrices) != bands + 1:
            raise ValueError("a frame needs B+1 keyframes")
        self.keyframes = [
            keyframe_words(m, parity, j == 0, j == bands)
            for j, m in enumerate(matrices)
        ]
        self.rows = {}

    def vertices(self, j):
        if j not in self.rows:
            self.rows[j] = vertex_row(self.keyframes[j], j, self.stripes)
        return self.rows[j]

    def plane_size(self, plane):
        if plane == 0:
            return 256 * self.stripes, 32 * self.bands
        return 128 * self.stripes, 16 * self.bands

    def filtered(self, sx, sy, plane, comp, table):
        width, height = self.plane_size(plane)
        bx, dx, px = window(sx, width)
        by, dy, py = window(sy, height)
        step = 2 if plane else 1
        block = [
            [source_value(self.buffer_id, plane, step * (bx + c) + comp, by + r,
                          self.generation)
             for c in range(4)]
            for r in range(4)
        ]
        return bicubic(block, dx, dy, px, py, table)

    def lane_stream(self, lane, table, limit=None):
        """Yield (sample_data, sample_last) of one lane in output order."""
        count = 0
        for j in range(self.bands):
            top = self.vertices(j)
            bottom = self.vertices(j + 1)

            # Luma segments
            for s in range(self.stripes):
                stripe = self.stripes * lane + s
                for row in range(32):
                    for col in range(64):
                        sx, sy = luma_position(top, bottom, stripe, col, row)
                        value = self.filtered(sx, sy, 0, 0, table)
                        yield value << 6, int(row == 31 and col == 63)
                        count += 1
                        if limit is not None and count >= limit:
                            return

            # Chroma segments, U before V
            for s in range(self.stripes):
                stripe = self.stripes * lane + s
                for row in range(16):
                    for pair in range(32):
                        sx, sy = chroma_position(top, bottom, stripe, pair, row)
                        for comp in range(2):
                            value = self.filtered(sx, sy, 1, comp, table)
                            last = int(row == 15 and pair == 31 and comp == 1)
                            yield value << 6, last
                            count += 1
                            if limit is not None and count >= limit:
                                return

    def samples_per_lane(self):
        return self.bands * self.stripes * (2048 + 1024)
