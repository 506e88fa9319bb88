#!/usr/bin/env python3
# ============================================================================
# kf_model.py : bit-exact reference model of the refit block
# ============================================================================

import argparse
import os
import sys
from dataclasses import dataclass, field, replace

# ============================================================================
# Constants
# ============================================================================

WIDTH            = 18
S18_MIN          = -(1 << 17)
S18_MAX          = (1 << 17) - 1
R_CAL            = 2580
STEPS            = 7
STUB_STEPS       = 6
RING_SIZE        = 2048
COEF_ROWS        = 64
TABLE_SIZE       = 64

TYPE_UNKNOWN     = 0
TYPE_CANDIDATE   = 1
TYPE_COEF_LOWER  = 2
TYPE_COEF_UPPER  = 3

CODE_FIELDS      = ("res_phi", "res_z", "scat_phi", "brem", "scat_z", "scat_zt")
STATE_FIELDS     = ("k", "phi0", "t", "z0",
                    "c_kk", "c_kphi", "c_phiphi",
                    "c_tt", "c_tz", "c_zz",
                    "chi")


@dataclass(frozen=True)
class Plane:
    name:           str
    radius_sign:    int
    shift_predict:  int
    shift_h:        int
    shift_square:   int
    shift_slope:    int


RPHI = Plane("r-phi", -1, 12,  9, 0, 13)
RZ   = Plane("r-z",   +1, 10,  9, 2, 15)


# ============================================================================
# Bit fields
# ============================================================================

def mask(width):
    return (1 << width) - 1


def field_get(word, low, width):
    return (word >> low) & mask(width)


def field_put(word, low, width, value):
    value &= mask(width)
    return (word & ~(mask(width) << low)) | (value << low)


def signed(value, width=WIDTH):
    value &= mask(width)
    if value >> (width - 1):
        return value - (1 << width)
    return value


def signed_get(word, low, width=WIDTH):
    return signed(field_get(word, low, width), width)


# ============================================================================
# Arithmetic primitives
# ============================================================================

@dataclass
class Status:
    overwritten: bool = False
    clamp:       bool = False
    saturation:  bool = False

    def merge(self, other):
        self.overwritten |= other.overwritten
        self.clamp       |= other.clamp
        self.saturation  |= other.saturation


def sat(value, status):
    if value > S18_MAX:
        status.saturation = True
        return S18_MAX
    if value < S18_MIN:
        status.saturation = True
        return S18_MIN
    return value


def rnd(product, shift):
    if shift == 0:
        return product
    return (product + (1 << (shift - 1))) >> shift


def mul(left, right):
    # Every product of a step is one signed 18x18 multiply in the RTL.
    if not (S18_MIN <= left <= S18_MAX and S18_MIN <= right <= S18_MAX):
        raise ValueError(f"operand outside s18: {left} * {right}")
    return left * right


def expand(code):
    if code == 0:
        return 0
    mantissa = 4 + (code & 3)
    exponent = (code >> 2) & 15
    return min(mantissa << exponent, S18_MAX)


def reciprocal_table():
    table = []
    for index in range(TABLE_SIZE):
        divisor = (1 << 16) + 1024 * index + 512
        table.append(((1 << 34) + divisor) // (2 * divisor))
    return table


TABLE = reciprocal_table()


def normalize(value, status):
    if value <= 0:
        status.clamp = True
        value = 1
    msb = value.bit_length() - 1
    exponent = 16 - msb
    return value << exponent, exponent


# ============================================================================
# Context and coefficient row
# ============================================================================

@dataclass
class Context:
    k:        int = 0
    phi0:     int = 0
    t:        int = 0
    z0:       int = 0
    c_kk:     int = 0
    c_kphi:   int = 0
    c_phiphi: int = 0
    c_tt:     int = 0
    c_tz:     int = 0
    c_zz:     int = 0
    chi:      int = 0


def row_codes(row, update):
    base = 36 * (update - 1)
    return {name: field_get(row, base + 6 * index, 6)
            for index, name in enumerate(CODE_FIELDS)}


def pack_row(updates):
    row = 0
    for update, codes in enumerate(updates, start=1):
        base = 36 * (update - 1)
        for index, name in enumerate(CODE_FIELDS):
            row = field_put(row, base + 6 * index, 6, codes[name])
    return row


def step_coefficients(row, step):
    # Resolution of update j, noise of update j + 1 (none after the cluster)
    current = row_codes(row, step)
    codes = {"res_phi": current["res_phi"], "res_z": current["res_z"]}
    if step < STEPS:
        following = row_codes(row, step + 1)
        for name in ("scat_phi", "brem", "scat_z", "scat_zt"):
            codes[name] = following[name]
    else:
        for name in ("scat_phi", "brem", "scat_z", "scat_zt"):
            codes[name] = 0
    return codes


def initial_context(k, phi0, t, z0, row):
    first = row_codes(row, 1)
    return Context(k=k, phi0=phi0, t=t, z0=z0,
                   c_kk=expand(first["scat_phi"]), c_kphi=0, c_phiphi=expand(first["brem"]),
                   c_tt=expand(first["scat_z"]),   c_tz=0,   c_zz=expand(first["scat_zt"]),
                   chi=0)


# ============================================================================
# Kalman step
# ============================================================================

def plane_step(plane, state, measurement, radius, codes, status):
    a, b, c_aa, c_ab, c_bb = state
    res, scat, noise = codes
    h  = plane.radius_sign * radius
    sh = plane.shift_h

    # Expanded coefficients
    r_noise = expand(res)
    s_noise = expand(scat)
    e_noise = expand(noise)

    # Slope magnitude
    a_mag = abs(a)
    if a_mag > S18_MAX:
        status.saturation = True
        a_mag = S18_MAX

    # Projection, innovation and noise
    hc0 = sat(c_ab + rnd(mul(h, c_aa), sh), status)
    hc1 = sat(c_bb + rnd(mul(h, c_ab), sh), status)
    y   = sat(measurement - b - rnd(mul(h, a), plane.shift_predict), status)
    q   = sat(s_noise + rnd(mul(e_noise, a_mag), 17), status)
    s   = sat(hc1 + r_noise + rnd(mul(h, hc0), sh), status)
    y2  = sat(rnd(mul(y, y), plane.shift_square), status)

    # Reciprocal seed
    sn, e = normalize(s, status)
    y0 = TABLE[(sn >> 10) & 63]

    # Newton factor and gain
    d  = sat((1 << 17) - rnd(mul(sn, y0), 17), status)
    u0 = sat(rnd(mul(hc0, y0), 17 - e), status)
    u1 = sat(rnd(mul(hc1, y0), 17 - e), status)
    w  = sat(rnd(mul(y2, y0), 25 - e), status)
    k0 = sat(rnd(mul(u0, d), 16), status)
    k1 = sat(rnd(mul(u1, d), 16), status)

    # State and covariance update
    a_new    = sat(a + rnd(mul(k0, y), plane.shift_slope), status)
    b_new    = sat(b + rnd(mul(k1, y), 16), status)
    c_aa_new = sat(c_aa + q - rnd(mul(k0, hc0), 16), status)
    c_ab_new = sat(c_ab - rnd(mul(k0, hc1), 16), status)
    c_bb_new = sat(c_bb - rnd(mul(k1, hc1), 16), status)

    # Chi-square term
    chi_term = rnd(mul(w, d), 20)

    return (a_new, b_new, c_aa_new, c_ab_new, c_bb_new), chi_term


def step(context, phi, z, radius, codes):
    status = Status()

    rphi_state = (context.k, context.phi0, context.c_kk, context.c_kphi, context.c_phiphi)
    rphi_codes = (codes["res_phi"], codes["scat_phi"], codes["brem"])
    rphi_new, chi_phi = plane_step(RPHI, rphi_state, phi, radius, rphi_codes, status)

    rz_state = (context.t, context.z0, context.c_tt, context.c_tz, context.c_zz)
    rz_codes = (codes["res_z"], codes["scat_z"], codes["scat_zt"])
    rz_new, chi_z = plane_step(RZ, rz_state, z, radius, rz_codes, status)

    chi = sat(context.chi + chi_phi + chi_z, status)

    updated = Context(k=rphi_new[0], phi0=rphi_new[1],
                      c_kk=rphi_new[2], c_kphi=rphi_new[3], c_phiphi=rphi_new[4],
                      t=rz_new[0], z0=rz_new[1],
                      c_tt=rz_new[2], c_tz=rz_new[3], c_zz=rz_new[4],
                      chi=chi)
    return updated, status


# ============================================================================
# Track refit
# ============================================================================

@dataclass
class Stub:
    phi:    int = 0
    z:      int = 0
    radius: int = 0
    flag:   int = 0


@dataclass
class Track:
    tag:         int
    eta_bin:     int
    k:           int
    phi0:        int
    t:           int
    z0:          int
    cluster_phi: int
    cluster_z:   int
    addresses:   list
    row:         int = 0
    stubs:       list = field(default_factory=list)


@dataclass
class Refit:
    context:     Context
    status:      Status
    steps:       list
    step_status: list


def refit_track(track):
    context = initial_context(track.k, track.phi0, track.t, track.z0, track.row)
    status = Status()
    steps = []
    step_status = []

    for index in range(STEPS):
        if index < STUB_STEPS:
            stub = track.stubs[index]
            phi, z, radius = stub.phi, stub.z, stub.radius
        else:
            phi, z, radius = track.cluster_phi, track.cluster_z, R_CAL
        codes = step_coefficients(track.row, index + 1)
        context, step_flags = step(context, phi, z, radius, codes)
        status.merge(step_flags)
        steps.append(context)
        step_status.append(replace(status))

    return Refit(context, status, steps, step_status)


# ============================================================================
# Words and packets
# ============================================================================

def pack_stub(stub):
    word = 0
    word = field_put(word, 0, 18, stub.phi)
    word = field_put(word, 18, 18, stub.z)
    word = field_put(word, 36, 12, stub.radius)
    word = field_put(word, 63, 1, stub.flag)
    return word


def unpack_stub(word):
    return Stub(phi=signed_get(word, 0),
                z=signed_get(word, 18),
                radius=field_get(word, 36, 12),
                flag=field_get(word, 63, 1))


def pack_beat(even, odd):
    return pack_stub(even) | (pack_stub(odd) << 64)


def pack_candidate(track):
    word = field_put(0, 190, 2, TYPE_CANDIDATE)
    word = field_put(word, 0, 8, track.tag)
    word = field_put(word, 8, 6, track.eta_bin)
    word = field_put(word, 14, 18, track.k)
    word = field_put(word, 32, 18, track.phi0)
    word = field_put(word, 50, 18, track.t)
    word = field_put(word, 68, 18, track.z0)
    for index, address in enumerate(track.addresses):
        word = field_put(word, 86 + 11 * index, 11, address)
    word = field_put(word, 152, 18, track.cluster_phi)
    word = field_put(word, 170, 18, track.cluster_z)
    return word


def unpack_candidate(word):
    return Track(tag=field_get(word, 0, 8),
                 eta_bin=field_get(word, 8, 6),
                 k=signed_get(word, 14),
                 phi0=signed_get(word, 32),
                 t=signed_get(word, 50),
                 z0=signed_get(word, 68),
                 cluster_phi=signed_get(word, 152),
                 cluster_z=signed_get(word, 170),
                 addresses=[field_get(word, 86 + 11 * index, 11) for index in range(STUB_STEPS)])


def pack_coefficient(packet_type, row_number, half):
    word = field_put(0, 190, 2, packet_type)
    word = field_put(word, 0, 128, half)
    word = field_put(word, 128, 6, row_number)
    return word


def coefficient_packets(row_number, row):
    lower = pack_coefficient(TYPE_COEF_LOWER, row_number, row & mask(128))
    upper = pack_coefficient(TYPE_COEF_UPPER, row_number, row >> 128)
    return lower, upper


def pack_result(tag, context, status):
    word = field_put(0, 0, 8, tag)
    word = field_put(word, 8, 18, context.k)
    word = field_put(word, 26, 18, context.phi0)
    word = field_put(word, 44, 18, context.t)
    word = field_put(word, 62, 18, context.z0)
    word = field_put(word, 80, 18, context.chi)
    word = field_put(word, 98, 1, status.overwritten)
    word = field_put(word, 99, 1, status.clamp)
    word = field_put(word, 100, 1, status.saturation)
    return word


def pack_load(track, context_number=0):
    header = field_put(0, 0, 2, context_number)
    header = field_put(header, 2, 8, track.tag)
    header = field_put(header, 10, 18, track.k)
    header = field_put(header, 28, 18, track.phi0)
    header = field_put(header, 46, 18, track.t)
    header = field_put(header, 64, 18, track.z0)
    header = field_put(header, 82, 18, track.cluster_phi)
    header = field_put(header, 100, 18, track.cluster_z)
    for index, address in enumerate(track.addresses):
        header = field_put(header, 118 + 11 * index, 11, address)
    header = field_put(header, 184, 40, track.row)
    second = track.row >> 40
    return header, second


def unpack_load(header, second):
    track = Track(tag=field_get(header, 2, 8),
                  eta_bin=0,
                  k=signed_get(header, 10),
                  phi0=signed_get(header, 28),
                  t=signed_get(header, 46),
                  z0=signed_get(header, 64),
                  cluster_phi=signed_get(header, 82),
                  cluster_z=signed_get(header, 100),
                  addresses=[field_get(header, 118 + 11 * index, 11) for index in range(STUB_STEPS)])
    track.row = field_get(header, 184, 40) | (field_get(second, 0, 216) << 40)
    return track


def pack_context(context, status=None):
    word = 0
    for index, name in enumerate(STATE_FIELDS):
        word = field_put(word, 18 * index, 18, getattr(context, name))
    if status is not None:
        word = field_put(word, 198, 1, status.clamp)
        word = field_put(word, 199, 1, status.saturation)
    return word


# ============================================================================
# Block model
# ============================================================================

class RefitBlock:
    """Whole block, one event at a time in arrival order, without timing."""

    def __init__(self):
        self.ring = [0] * RING_SIZE
        self.pointer = 0
        self.started = False
        self.rows = [None] * COEF_ROWS
        self.staged_row = 0
        self.staged_half = 0
        self.staged_valid = False
        self.results = []

    def stub_beat(self, beat):
        flagged = field_get(beat, 63, 1) == 1
        if not self.started and not flagged:
            return
        self.started = True

        # A flagged beat always lands at addresses 0 and 1, realigning the ring
        if flagged:
            self.pointer = 0
        self.ring[self.pointer] = beat & mask(64)
        self.ring[self.pointer + 1] = beat >> 64
        self.pointer = (self.pointer + 2) % RING_SIZE

    def candidate_word(self, word):
        packet_type = field_get(word, 190, 2)

        if packet_type == TYPE_COEF_LOWER:
            self.staged_row = field_get(word, 128, 6)
            self.staged_half = field_get(word, 0, 128)
            self.staged_valid = True
            return None

        if packet_type == TYPE_COEF_UPPER:
            row_number = field_get(word, 128, 6)
            if self.staged_valid and row_number == self.staged_row:
                self.rows[row_number] = (field_get(word, 0, 128) << 128) | self.staged_half
                self.staged_valid = False
            return None

        if packet_type == TYPE_CANDIDATE:
            track = unpack_candidate(word)
            row = self.rows[track.eta_bin]
            if row is None:
                raise ValueError(f"candidate {track.tag} reads unwritten row {track.eta_bin}")
            track.row = row
            track.stubs = [unpack_stub(self.ring[address]) for address in track.addresses]
            refit = refit_track(track)
            result = pack_result(track.tag, refit.context, refit.status)
            self.results.append(result)
            return result

        return None


def stream_results(beats, candidates, present, rows):
    """Results of a stream in which each candidate brings its own row.

    Candidate i is offered after beat present[i], in file order, just after
    the two coefficient packets that write rows[i] to its eta bin.
    """
    block = RefitBlock()
    results = []
    waiting = sorted(range(len(candidates)), key=lambda index: present[index])
    for number, beat in enumerate(beats + [0]):
        while waiting and present[waiting[0]] <= number:
            index = waiting.pop(0)
            for word in coefficient_packets(field_get(candidates[index], 8, 6), rows[index]):
                block.candidate_word(word)
            results.append(block.candidate_word(candidates[index]))
        if number < len(beats):
            block.stub_beat(beat)
    return results


# ============================================================================
# Hex files
# ============================================================================

def hex_word(value, bits):
    return format(value & mask(bits), "0{}x".format((bits + 3) // 4))


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


# ============================================================================
# Self-test
# ============================================================================

def self_test():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {got}, expected {expected}")

    # Reciprocal seeds
    check("TABLE[0]",  TABLE[0],  130056)
    check("TABLE[1]",  TABLE[1],  128070)
    check("TABLE[63]", TABLE[63], 65793)
    check("table size", len(TABLE), 64)

    # Coefficient expansion
    check("X(0)",  expand(0),  0)
    check("X(1)",  expand(1),  5)
    check("X(3)",  expand(3),  7)
    check("X(4)",  expand(4),  8)
    check("X(45)", expand(45), 10240)
    check("X(56)", expand(56), 65536)
    check("X(59)", expand(59), 114688)
    check("X(60)", expand(60), 131071)
    check("X(63)", expand(63), 131071)

    # Round half up
    check("rnd(5, 1)",   rnd(5, 1),   3)
    check("rnd(-5, 1)",  rnd(-5, 1),  -2)
    check("rnd(-6, 2)",  rnd(-6, 2),  -1)
    check("rnd(-7, 2)",  rnd(-7, 2),  -2)
    check("rnd(-2, 2)",  rnd(-2, 2),  0)
    check("rnd(-9, 0)",  rnd(-9, 0),  -9)

    # Saturation
    status = Status()
    check("sat(131071)", sat(131071, status), 131071)
    check("no clip flag", status.saturation, False)
    check("sat(131072)", sat(131072, status), 131071)
    check("clip flag", status.saturation, True)
    check("sat(-131073)", sat(-131073, Status()), -131072)
    check("sat(-131072)", sat(-131072, Status()), -131072)

    # Normalization
    status = Status()
    check("normalize(0)", normalize(0, status), (1 << 16, 16))
    check("clamp flag", status.clamp, True)
    check("normalize(3)", normalize(3, Status()), (3 << 15, 15))
    check("normalize(131071)", normalize(131071, Status()), (131071, 0))

    # Zero codes clamp S in both planes
    track = Track(tag=1, eta_bin=0, k=0, phi0=0, t=0, z0=0, cluster_phi=0, cluster_z=0,
                  addresses=[0] * 6, row=0, stubs=[Stub(0, 0, 1000)] * 6)
    refit = refit_track(track)
    check("zero codes clamp", refit.status.clamp, True)
    check("zero codes chi", refit.context.chi, 0)

    # Packet round trip
    word = pack_candidate(Track(tag=0xa5, eta_bin=33, k=-5, phi0=7, t=-131072, z0=131071,
                                cluster_phi=-1, cluster_z=2, addresses=[0, 1, 2, 2045, 2046, 2047]))
    back = unpack_candidate(word)
    check("candidate k", back.k, -5)
    check("candidate t", back.t, -131072)
    check("candidate addresses", back.addresses, [0, 1, 2, 2045, 2046, 2047])
    check("candidate type", field_get(word, 190, 2), TYPE_CANDIDATE)

    # Coefficient staging
    block = RefitBlock()
    old_row = pack_row([{name: 1 for name in CODE_FIELDS}] * STEPS)
    new_row = pack_row([{name: 2 for name in CODE_FIELDS}] * STEPS)
    other_row = pack_row([{name: 3 for name in CODE_FIELDS}] * STEPS)
    for word in coefficient_packets(5, old_row):
        block.candidate_word(word)
    lower_new, upper_new = coefficient_packets(5, new_row)
    lower_other, upper_other = coefficient_packets(9, other_row)
    block.candidate_word(lower_new)
    block.candidate_word(lower_other)
    block.candidate_word(upper_new)
    check("mismatched upper dropped", block.rows[5], old_row)
    check("row 9 not written", block.rows[9], None)
    block.candidate_word(upper_other)
    check("row 9 written", block.rows[9], other_row)
    block.candidate_word(upper_other)
    check("upper without lower dropped", block.rows[9], other_row)
    block.candidate_word(field_put(lower_new, 190, 2, TYPE_UNKNOWN))
    block.candidate_word(upper_new)
    check("unknown type dropped", block.rows[5], old_row)

    # Start flag and realignment
    block = RefitBlock()
    plain = pack_beat(Stub(1, 1, 1), Stub(2, 2, 2))
    flagged = pack_beat(Stub(3, 3, 3, flag=1), Stub(4, 4, 4))
    block.stub_beat(plain)
    check("beat before flag dropped", (block.started, block.pointer), (False, 0))
    block.stub_beat(flagged)
    block.stub_beat(plain)
    check("flagged beat at 0 and 1", (block.ring[0], block.ring[1]), (flagged & mask(64), flagged >> 64))
    check("pointer after two beats", block.pointer, 4)
    block.stub_beat(flagged)
    check("realignment pointer", block.pointer, 2)

    return report("self-test", failures)


def report(name, failures):
    for line in failures[:20]:
        print("FAIL " + line)
    if failures:
        print(f"{name}: {len(failures)} failure(s)")
        return 1
    print(f"{name}: PASS")
    return 0


# ============================================================================
# Vector check
# ============================================================================

def check_vectors(directory):
    failures = []

    def load(name):
        return read_hex(os.path.join(directory, name))

    # Tile tracks and steps
    ring = load("stub_ring.hex")
    lines = load("tile_tracks.hex")
    steps = load("tile_steps.hex")
    if len(ring) != RING_SIZE or len(lines) % 3 or len(steps) != STEPS * len(lines) // 3:
        failures.append("tile file lengths do not match")
        return report("vector check", failures)
    for index in range(len(lines) // 3):
        header, second, expected = lines[3 * index: 3 * index + 3]
        track = unpack_load(header, second)
        track.stubs = [unpack_stub(ring[address]) for address in track.addresses]
        refit = refit_track(track)
        if pack_result(track.tag, refit.context, refit.status) != expected:
            failures.append(f"tile track {index}: result differs")
        for number, (context, status) in enumerate(zip(refit.steps, refit.step_status)):
            if pack_context(context, status) != steps[STEPS * index + number]:
                failures.append(f"tile track {index}: step {number + 1} differs")

    # Block stream
    beats = load("refit_beats.hex")
    coefficients = load("refit_coef.hex")
    candidates = load("refit_candidates.hex")
    present = load("refit_present.hex")
    expected = load("refit_expected.hex")
    if not (len(candidates) == len(present) == len(expected)):
        failures.append("block file lengths do not match")
        return report("vector check", failures)
    block = RefitBlock()
    for word in coefficients:
        block.candidate_word(word)
    results = []
    waiting = sorted(zip(present, candidates))
    for number, beat in enumerate(beats + [0]):
        while waiting and waiting[0][0] <= number:
            results.append(block.candidate_word(waiting.pop(0)[1]))
        if number < len(beats):
            block.stub_beat(beat)
    for index, (got, want) in enumerate(zip(results, expected)):
        if got != want:
            failures.append(f"block candidate {index}: result differs")

    # Stress stream, each candidate with its own row
    beats = load("refit_stress_beats.hex")
    candidates = load("refit_stress_candidates.hex")
    present = load("refit_stress_present.hex")
    rows = load("refit_stress_rows.hex")
    expected = load("refit_stress_expected.hex")
    if not (len(candidates) == len(present) == len(rows) == len(expected)):
        failures.append("stress file lengths do not match")
    elif stream_results(beats, candidates, present, rows) != expected:
        failures.append("stress stream: results differ")

    # Reciprocal table
    if load("recip_table.hex") != TABLE:
        failures.append("recip_table.hex differs from the seed table")

    return report("vector check", failures)


def main():
    parser = argparse.ArgumentParser(description="Reference model of the refit block")
    parser.add_argument("--self-test", action="store_true", help="check hand-computed values")
    parser.add_argument("--check", metavar="DIRECTORY", help="recompute the vector files in DIRECTORY")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if arguments.check:
        return check_vectors(arguments.check)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
