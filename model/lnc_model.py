# ============================================================================
# lnc_model.py
# Bit-accurate reference model of the alvinella_lnc datapath
# ============================================================================

import math

import numpy as np

# ============================================================================
# Parameters and number formats
# ============================================================================

N_TAPS_DEFAULT   = 6
PHASES           = 256
INT_DELAY_MAX    = 16
FLUSH_CYCLES     = 24
FRAME_WORDS      = 8
MARKER_WORDS     = 4
LOCK_WORDS       = 16
ACC_RESET        = 0x400000
DMAX             = 16 * 2**19 + 255 * 2**11 + 2047

# residual pair registered at t + 9
EDGE_RESIDUAL    = 9

HALFBAND_HALF    = [-56, 0, 488, 0, -1735, 0, 4603, 0, -11301, 0, 40769, 65536]
HALFBAND         = HALFBAND_HALF + HALFBAND_HALF[-2::-1]


def coef_width(n_taps):
    return min(16, 128 // n_taps)


def coef_fraction(n_taps):
    return coef_width(n_taps) - 2


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_u(value, bits):
    return max(0, min((1 << bits) - 1, value))


def lms_cfg_word(k, mu_g, mu_d):
    return (k & 0xF) | ((mu_g & 0x1F) << 8) | ((mu_d & 0x1F) << 16)


def delay_word(samples):
    """d_acc value for a delay of B against A in samples (phase rounded)."""
    return int(round((samples + 8) * 2**19))


# ============================================================================
# Fractional-delay coefficient set
# ============================================================================

def lagrange_taps(n_taps, delay):
    taps = []
    for j in range(n_taps):
        product = 1.0
        for m in range(n_taps):
            if m != j:
                product *= (delay - m) / (j - m)
        taps.append(product)
    return taps


def fracdelay_set(n_taps=N_TAPS_DEFAULT):
    """Coefficients per phase p that delay by floor((n_taps-1)/2) + p/256."""
    width = coef_width(n_taps)
    fraction = coef_fraction(n_taps)
    center = (n_taps - 1) // 2
    unity = 1 << fraction
    table = []
    for phase in range(PHASES):
        ideal = lagrange_taps(n_taps, center + phase / PHASES)
        quantized = [int(math.floor(c * unity + 0.5)) for c in ideal]

        # unity DC gain on every phase
        largest = max(range(n_taps), key=lambda j: abs(ideal[j]))
        quantized[largest] += unity - sum(quantized)

        quantized = [sat(c, width) for c in quantized]
        table.append(quantized)
    return table


def pack_coef_word(taps, n_taps=N_TAPS_DEFAULT):
    width = coef_width(n_taps)
    mask = (1 << width) - 1
    word = 0
    for j, c in enumerate(taps):
        word |= (c & mask) << (width * j)
    return word


# ============================================================================
# Lane words
# ============================================================================

def quantize_adc(values):
    return np.clip(np.floor(np.asarray(values, dtype=float) + 0.5), -512, 511).astype(np.int64)


def lane_words(samples):
    """21-bit words {frame, odd[9:0], even[9:0]} from an even-length sample array."""
    samples = np.asarray(samples, dtype=np.int64)
    even = samples[0::2] & 0x3FF
    odd = samples[1::2] & 0x3FF
    index = np.arange(len(even))
    frame = np.where(index % FRAME_WORDS < MARKER_WORDS, 1, 0)
    return (frame << 20) | (odd << 10) | even


def frame_marker(position):
    return 1 if position % FRAME_WORDS < MARKER_WORDS else 0


# ============================================================================
# Marker lock and lane alignment
# ============================================================================

def lane_alignment(first_a, first_b, cycles=200):
    """Lock and alignment cycles for two clean lanes that start popping together.

    first_a and first_b are the frame positions of the first word each lane
    pops in cycle 0. Returns the cycles that pop the 16th correct word of
    lane A and of lane B, the measured skew c and the cycle whose pops enter
    the alignment register as the first aligned pair (None at c = 4).
    """
    position = [first_a % FRAME_WORDS, first_b % FRAME_WORDS]
    last_marker = [None, None]
    rising_at = [None, None]
    lock_at = [None, None]
    held = [0, 0]
    skew = None

    for n in range(cycles):
        popping = [held[lane] == 0 for lane in range(2)]
        held = [max(0, count - 1) for count in held]
        locked = [lock_at[lane] is not None and lock_at[lane] < n for lane in range(2)]

        # skew measured at the first marker word of lane A once both lanes are locked
        if skew is None and all(locked) and all(popping) and position[0] == 0:
            skew = position[1]
            if skew == 4:
                return lock_at[0], lock_at[1], skew, None
            if 1 <= skew <= 3:
                held[1] = skew
            elif skew >= 5:
                held[0] = FRAME_WORDS - skew

        # both markers leave together after the hold
        if skew is not None and all(popping) and position == [0, 0] and held == [0, 0]:
            return lock_at[0], lock_at[1], skew, n

        # lock on 16 correct words from a rising marker edge
        for lane in range(2):
            if not popping[lane]:
                continue
            marker = frame_marker(position[lane])
            if rising_at[lane] is None and last_marker[lane] == 0 and marker == 1:
                rising_at[lane] = n
            if rising_at[lane] is not None and lock_at[lane] is None and n - rising_at[lane] == LOCK_WORDS - 1:
                lock_at[lane] = n
            last_marker[lane] = marker
            position[lane] = (position[lane] + 1) % FRAME_WORDS
    raise ValueError("lanes not aligned within %d cycles" % cycles)


def aligned_stream(samples_a, samples_b, frame, lead_cycles, cycles):
    """Alignment register contents per cycle for lanes aligned at a frame of lane A.

    Slot lead_cycles holds the first aligned pair (A and B words 8 x frame).
    Words past the end of the streams carry zero data.
    """
    pairs = cycles - lead_cycles
    first = 8 * frame
    a = np.zeros(2 * cycles, dtype=np.int64)
    b = np.zeros(2 * cycles, dtype=np.int64)
    valid = np.zeros(cycles, dtype=bool)
    valid[lead_cycles:] = True

    count = max(0, min(pairs, len(samples_a) // 2 - first))
    start = 2 * lead_cycles
    a[start:start + 2 * count] = samples_a[2 * first:2 * (first + count)]
    count = max(0, min(pairs, len(samples_b) // 2 - first))
    b[start:start + 2 * count] = samples_b[2 * first:2 * (first + count)]
    return a, b, valid


# ============================================================================
# Core datapath, register by register
# ============================================================================

class CoreResult:
    def __init__(self):
        self.r_even = []
        self.r_odd = []
        self.valid = []
        self.g_acc = []
        self.d_acc = []
        self.dint = []
        self.step_g = []
        self.step_d = []


def run_core(a, b, valid, coef_even, coef_odd, n_taps=N_TAPS_DEFAULT,
             k=4, mu_g=12, mu_d=12, g_init=ACC_RESET, d_init=ACC_RESET,
             freeze_bit=0, freeze_from=None, flush_cycles=FLUSH_CYCLES):
    """Simulate the core from reset with the alignment register given per cycle.

    a, b hold two samples per cycle (even first), valid the aligned flag.
    freeze_from is the first cycle at which east_lms_freeze is high, or None.
    Every list in the result holds the register value after each edge.
    """
    cycles = len(valid)
    fraction = coef_fraction(n_taps)
    rounding = 1 << (fraction - 1)
    lag = 8 + (n_taps - 1) // 2
    line_length = INT_DELAY_MAX + n_taps + 1
    a_list = [int(v) for v in a]
    b_list = [int(v) for v in b]
    valid_list = [bool(v) for v in valid]

    # alignment register
    x_ae = x_ao = x_be = x_bo = 0
    x_valid = False

    # gain_b
    prod_e = prod_o = 0
    bg_e = bg_o = 0

    # frac_delay
    line = [0] * line_length
    window = [0] * (n_taps + 1)
    c_e = [0] * n_taps
    c_o = [0] * n_taps
    y1_e = y1_o = y2_e = y2_o = y3_e = y3_o = 0
    bp_e = bp_o = 0

    # a_match and balance
    ap_e = ap_o = 0
    r_e = r_o = 0
    rp = sp = 0

    # lms
    lpr = lps = lps_hist = 0
    lpr7 = lps7 = lds = 0
    prod_g = prod_d = 0
    step_g = step_d = 0
    g_acc = g_init
    d_acc = min(d_init, DMAX)
    address = (d_acc >> 11) & 0xFF
    dint = (d_acc >> 19) & 0x1F
    flush = 0
    freeze_q = 0

    result = CoreResult()
    for n in range(cycles):

        # accumulators (e+10)
        adapt = flush >= flush_cycles and not freeze_bit and not freeze_q
        if adapt:
            new_g_acc = sat_u(g_acc + step_g, 24)
            new_d_acc = max(0, min(DMAX, d_acc - step_d))
        else:
            new_g_acc = g_acc
            new_d_acc = d_acc

        # macro address and integer register (e+11)
        new_address = (d_acc >> 11) & 0xFF
        new_dint = (d_acc >> 19) & 0x1F

        # steps (e+9)
        step_g = sat(prod_g >> mu_g, 25)
        step_d = sat(prod_d >> mu_d, 25)

        # correlators (e+8)
        prod_g = (lpr7 >> 6) * (lps7 >> 6)
        prod_d = (lpr7 >> 6) * sat(lds, 18)

        # lps difference (e+7)
        lds = lps - lps_hist
        lpr7 = lpr
        lps7 = lps
        lp_enable = flush >= flush_cycles
        if lp_enable:
            lps_hist = lps

        # low-pass (e+6)
        if lp_enable:
            lpr = lpr + ((rp * 64 - lpr) >> k)
            lps = lps + ((sp * 64 - lps) >> k)

        # balance (e+5)
        r_e = ap_e - bp_e
        r_o = ap_o - bp_o
        rp = r_e + r_o
        sp = (ap_e + bp_e) + (ap_o + bp_o)

        # B' and A' (e+4)
        bp_e = sat((y3_e + rounding) >> fraction, 16)
        bp_o = sat((y3_o + rounding) >> fraction, 16)
        slot = n - 8
        even_index = 2 * slot - lag
        ap_e = 16 * a_list[even_index] if even_index >= 0 else 0
        ap_o = 16 * a_list[even_index + 1] if even_index + 1 >= 0 else 0

        # sums (e+3) and products (e+1, e+2)
        y3_e, y3_o = y2_e, y2_o
        y2_e, y2_o = y1_e, y1_o
        y1_o = sum(c_o[j] * window[j] for j in range(n_taps))
        y1_e = sum(c_e[j] * window[j + 1] for j in range(n_taps))

        # window and coefficient registers (e)
        window = line[dint:dint + n_taps + 1]
        c_e = coef_even[address]
        c_o = coef_odd[address]

        # delay line (t+3)
        line = [bg_o, bg_e] + line[:-2]

        # gain correction (t+2) and products (t+1)
        bg_e = sat(prod_e >> 10, 16)
        bg_o = sat(prod_o >> 10, 16)
        gain = g_acc >> 8
        prod_e = x_be * gain
        prod_o = x_bo * gain

        # flush counter and freeze input register
        flush = min(flush_cycles, flush + 1) if x_valid else 0
        freeze_q = 1 if freeze_from is not None and n >= freeze_from else 0

        # alignment register (t)
        x_ae = a_list[2 * n]
        x_ao = a_list[2 * n + 1]
        x_be = b_list[2 * n]
        x_bo = b_list[2 * n + 1]
        x_valid = valid_list[n]

        g_acc = new_g_acc
        d_acc = new_d_acc
        address = new_address
        dint = new_dint

        result.r_even.append(r_e)
        result.r_odd.append(r_o)
        result.g_acc.append(g_acc)
        result.d_acc.append(d_acc)
        result.dint.append(dint)
        result.step_g.append(step_g)
        result.step_d.append(step_d)
    result.valid = valid_list
    return result


# ============================================================================
# Downconversion
# ============================================================================

def sine_table():
    return [int(math.floor(32767 * math.sin(math.pi * (2 * i + 1) / 1024) + 0.5)) for i in range(256)]


def nco_sin_cos(phase, table):
    quadrant = (phase >> 30) & 3
    index = (phase >> 22) & 0xFF
    low = table[index]
    high = table[255 - index]
    sin = np.choose(quadrant, [low, high, -low, -high])
    cos = np.choose(quadrant, [high, -low, -high, low])
    return sin, cos


def downconvert(r_even, r_odd, fcw, restarts=()):
    """east_iq words for residual pairs v = 0, 1, ... counted from the first aligned pair.

    restarts lists the pairs that a frame strobe sets to phase zero.
    """
    table = np.array(sine_table(), dtype=np.int64)
    r_even = np.asarray(r_even, dtype=np.int64)
    r_odd = np.asarray(r_odd, dtype=np.int64)
    pairs = len(r_even)

    # nco
    v = np.arange(pairs, dtype=np.int64)
    count = v.copy()
    for first in sorted(restarts):
        count[first:] = v[first:] - first
    phase_even = (count * 2 * fcw) & 0xFFFFFFFF
    phase_odd = (phase_even + fcw) & 0xFFFFFFFF
    sin_e, cos_e = nco_sin_cos(phase_even, table)
    sin_o, cos_o = nco_sin_cos(phase_odd, table)

    # mixer
    i_stream = np.empty(2 * pairs, dtype=np.int64)
    q_stream = np.empty(2 * pairs, dtype=np.int64)
    i_stream[0::2] = (r_even * cos_e + 2**14) >> 15
    i_stream[1::2] = (r_odd * cos_o + 2**14) >> 15
    q_stream[0::2] = -((r_even * sin_e + 2**14) >> 15)
    q_stream[1::2] = -((r_odd * sin_o + 2**14) >> 15)

    # halfband, y[v] = sum h[k] x[2v + 1 - k]
    taps = len(HALFBAND)
    padded_i = np.concatenate([np.zeros(taps - 1, dtype=np.int64), i_stream])
    padded_q = np.concatenate([np.zeros(taps - 1, dtype=np.int64), q_stream])
    y_i = np.zeros(pairs, dtype=np.int64)
    y_q = np.zeros(pairs, dtype=np.int64)
    newest = 2 * v + 1 + taps - 1
    for k, h in enumerate(HALFBAND):
        if h:
            y_i += h * padded_i[newest - k]
            y_q += h * padded_q[newest - k]
    out_i = np.clip((y_i + 2**18) >> 19, -32768, 32767)
    out_q = np.clip((y_q + 2**18) >> 19, -32768, 32767)
    return ((out_i & 0xFFFF) << 16) | (out_q & 0xFFFF)


# ============================================================================
# Whole channel from lane samples
# ============================================================================

LEAD_CYCLES = 4


def run_channel(samples_a, samples_b, frame, outputs, coef_table, fcw,
                n_taps=N_TAPS_DEFAULT, k=4, mu_g=12, mu_d=12,
                g_init=ACC_RESET, d_init=ACC_RESET, freeze_bit=0, freeze_slot=None,
                flush_cycles=FLUSH_CYCLES):
    """Outputs and core trajectory for lanes aligned at a frame of lane A.

    freeze_slot counts from the first aligned pair, as v does.
    """
    cycles = LEAD_CYCLES + outputs + EDGE_RESIDUAL + 1
    a, b, valid = aligned_stream(samples_a, samples_b, frame, LEAD_CYCLES, cycles)
    freeze_from = None if freeze_slot is None else LEAD_CYCLES + freeze_slot
    core = run_core(a, b, valid, coef_table, coef_table, n_taps, k, mu_g, mu_d,
                    g_init, d_init, freeze_bit, freeze_from, flush_cycles)

    # residual pair v is registered at t + 9 of its slot
    first = LEAD_CYCLES + EDGE_RESIDUAL
    r_even = core.r_even[first:first + outputs]
    r_odd = core.r_odd[first:first + outputs]
    iq = downconvert(r_even, r_odd, fcw)
    return iq, core, np.array(r_even), np.array(r_odd)


def snapshot_words(samples_a, samples_b, r_even, r_odd, frame, n_taps=N_TAPS_DEFAULT):
    """Snapshot word per lane A sample index, {r[23:0], raw B, raw A}.

    The residual of pair v stands beside A16 of sample 2v - K (even lane)
    and 2v + 1 - K (odd lane), counted from the first aligned sample.
    """
    lag = 8 + (n_taps - 1) // 2
    count = len(samples_a)
    words = [None] * count
    origin = 16 * frame
    for v in range(len(r_even)):
        for lane, r in ((0, r_even[v]), (1, r_odd[v])):
            index = origin + 2 * v + lane - lag
            if 0 <= index < count:
                raw_a = int(samples_a[index]) & 0x3FF
                raw_b = int(samples_b[index]) & 0x3FF
                words[index] = ((int(r) & 0xFFFFFF) << 20) | (raw_b << 10) | raw_a
    return words
