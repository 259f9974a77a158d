#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Generates the testbench cases from the reference model
# ============================================================================

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lnc_model as model

# ============================================================================
# Settings
# ============================================================================

CASES_DIR        = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
N_TAPS           = 6
FIRST_FRAME      = 1
LAST_FRAME       = 6
ZERO_FRAMES      = 10
SAMPLE_RATE_MHZ  = 2250.0
WINDOW_PAIRS     = 256
FADE_SAMPLES     = 1024
REQUIRED_DROP_DB = 20.0
NEVER            = 0xFFFFFFFF

# k = 3 puts the low-pass corner near 22 MHz, so the 140 MHz tone stays
# about 16 dB down in lp(r). The shifts settle both LMS cases in about
# 500 pairs while the 12-cycle loop stays well damped.
LMS_K            = 3
LMS_MU_G         = 8
LMS_MU_D         = 10

# The pipeline from the alignment register to east_iq is not specified, so
# the freeze is placed in a silent gap where the accumulators hold anyway.
# Any latency within FREEZE_MARGIN cycles gives the same final values.
OUTPUT_LATENCY   = 16
FREEZE_MARGIN    = 150

# ============================================================================
# Signal model
# ============================================================================

def lo_noise(random, rms, high_mhz, tones=64):
    """LO intensity noise as a sum of random tones below high_mhz."""
    frequency = random.uniform(0.5, high_mhz, tones) / SAMPLE_RATE_MHZ
    phase = random.uniform(0.0, 2.0 * math.pi, tones)
    amplitude = rms * math.sqrt(2.0 / tones)

    def evaluate(time):
        return amplitude * np.cos(2.0 * math.pi * np.outer(time, frequency) + phase).sum(axis=1)
    return evaluate


def if_tone(amplitude, frequency_mhz):
    def evaluate(time):
        return amplitude * np.cos(2.0 * math.pi * frequency_mhz / SAMPLE_RATE_MHZ * time)
    return evaluate


def balanced_pair(count, seed, noise_rms, noise_high_mhz, tones, gain_mismatch, delay_mismatch, bursts):
    """Photodiode samples A and B with data only inside the bursts (sample ranges).

    B sees the LO noise scaled and delayed, and the IF tones with opposite sign.
    """
    random = np.random.RandomState(seed)
    noise = lo_noise(random, noise_rms, noise_high_mhz)
    time = np.arange(count, dtype=float)
    late = time - delay_mismatch

    # fade out each burst, so that its end does not kick the LMS
    def envelope(moment):
        level = np.zeros(count)
        for start, end in bursts:
            fade = np.clip((moment - (end - FADE_SAMPLES)) / FADE_SAMPLES, 0.0, 1.0)
            inside = (moment >= start) & (moment < end)
            level += np.where(inside, 0.5 + 0.5 * np.cos(math.pi * fade), 0.0)
        return level

    signal_a = noise(time)
    signal_b = gain_mismatch * noise(late)
    for amplitude, frequency in tones:
        tone = if_tone(amplitude, frequency)
        signal_a += tone(time)
        signal_b -= gain_mismatch * tone(late)
    signal_a *= envelope(time)
    signal_b *= envelope(late)

    mask = np.zeros(count, dtype=bool)
    for start, end in bursts:
        mask[start:end] = True
    clipped = np.count_nonzero(np.abs(np.concatenate([signal_a, signal_b])) > 511.5)
    print("  %d samples clipped" % clipped)
    samples_a = np.where(mask, model.quantize_adc(signal_a), 0)
    samples_b = np.where(mask, model.quantize_adc(signal_b), 0)
    return samples_a, samples_b


def counting_pair(count, seed, start):
    """Non-repeating raw samples, A a stride counter and B pseudo-random."""
    random = np.random.RandomState(seed)
    index = np.arange(count)
    samples_a = ((index * 397 + 5) % 1024) - 512
    samples_b = random.randint(-384, 384, count)
    samples_a[:start] = 0
    samples_b[:start] = 0
    return samples_a, samples_b


# ============================================================================
# Case table
# ============================================================================

def fcw_for(frequency_mhz):
    return int(round(frequency_mhz / SAMPLE_RATE_MHZ * 2**32)) | 1


def word_count(outputs):
    return 8 * math.ceil((8 * LAST_FRAME + outputs + 16) / 8)


DATA_START = 16 * ZERO_FRAMES


def gapped_bursts(first_pairs, gap_pairs, second_pairs):
    second = DATA_START + 2 * (first_pairs + gap_pairs)
    return [(DATA_START, DATA_START + 2 * first_pairs), (second, second + 2 * second_pairs)]

CASES = [
    # An IF tone stronger than the LO noise pulls the delay loop away from its
    # optimum, because lp(r) x lp(ds) of a tone grows with tau like the noise
    # term but with opposite sign. The workload tones stay below the noise.
    dict(name="workload", outputs=6000, offset=1, fcw=fcw_for(140.0),
         lms=(4, 7, 10), gain=model.ACC_RESET, delay=model.ACC_RESET, control=0,
         freeze=None, seed=11, noise_rms=80, noise_high=60.0,
         tones=[(60, 135.3), (20, 146.9)], gain_mismatch=0.96, delay_mismatch=0.45,
         bursts=[(DATA_START, None)],
         text="Steady traffic with two IF tones near 140 MHz and LO noise, LMS adapting from reset values."),
    dict(name="lms_late", outputs=6000, offset=2, fcw=fcw_for(140.0),
         lms=(LMS_K, LMS_MU_G, LMS_MU_D), gain=model.ACC_RESET, delay=model.ACC_RESET, control=0,
         freeze=(3400, 1000), seed=21, noise_rms=90, noise_high=60.0,
         tones=[(0.35, 140.0)], gain_mismatch=0.9, delay_mismatch=1.6,
         bursts=gapped_bursts(3400, 1000, 1200),
         text="B late by 1.6 samples at gain 0.9. The LMS converges in a first burst of 3400 pairs,\n"
              "east_lms_freeze rises in the silent gap of 1000 pairs that follows, and both\n"
              "accumulators must hold through a second burst of 1200 pairs. The accumulators are\n"
              "quiet for at least 150 cycles either side of the freeze output in params.hex."),
    dict(name="lms_early", outputs=6000, offset=-1, fcw=fcw_for(140.0),
         lms=(LMS_K, LMS_MU_G, LMS_MU_D), gain=model.ACC_RESET, delay=model.ACC_RESET, control=0,
         freeze=(3400, 1000), seed=31, noise_rms=90, noise_high=60.0,
         tones=[(0.35, 140.0)], gain_mismatch=1.1, delay_mismatch=-1.3,
         bursts=gapped_bursts(3400, 1000, 1200),
         text="B early by 1.3 samples at gain 1.1, otherwise as lms_late."),
    dict(name="delay_step", outputs=6000, offset=0, fcw=fcw_for(137.5),
         lms=(LMS_K, LMS_MU_G, LMS_MU_D), gain=model.ACC_RESET, delay=model.delay_word(255 / 256),
         control=0, freeze=None, seed=41, noise_rms=90, noise_high=60.0,
         tones=[(0.35, 137.5)], gain_mismatch=0.98, delay_mismatch=-1.0,
         bursts=[(DATA_START, None)],
         text="DELAY starts at 8 + 255/256 with the optimum at exactly 9 samples, "
              "so the window crosses the integer boundary in both directions."),
    dict(name="snapshot", outputs=3000, offset=-2, fcw=0x2F1A4C35,
         lms=(LMS_K, LMS_MU_G, LMS_MU_D), gain=0x480000, delay=model.delay_word(-0.7),
         control=1, freeze=None, seed=51, counting=True,
         text="Non-repeating raw samples with the LMS frozen by the CONTROL freeze bit.\n"
              "Line i of snapshot_expected.hex is the expected snapshot word of lane A sample i\n"
              "(sample 2j and 2j + 1 are the even and odd samples of lane_a.hex word j):\n"
              "raw A in [9:0], raw B in [19:10], r sign-extended in [43:20], zero above.\n"
              "Raw A repeats only after 1024 samples, so raw A and raw B of a captured word\n"
              "locate it in the table. The table is the same for every candidate frame."),
]

# ============================================================================
# Figures
# ============================================================================

def residual_windows(r_even, r_odd, first, last):
    power = (r_even.astype(float) ** 2 + r_odd.astype(float) ** 2) / 2.0 / 256.0
    figures = []
    for start in range(first, last - WINDOW_PAIRS + 1, WINDOW_PAIRS):
        figures.append(10.0 * math.log10(power[start:start + WINDOW_PAIRS].mean()))
    return figures


def print_trajectory(core, every=500):
    for n in range(0, len(core.g_acc), every):
        gain = core.g_acc[n] / 2**22
        delay = core.d_acc[n] / 2**19 - 8
        print("    cycle %5d  gain %.5f  delay %+.4f" % (n, gain, delay))


# ============================================================================
# Writers
# ============================================================================

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, int(value)))


def write_readme(folder, case):
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("Generated by model/make_cases.py (python3 model/make_cases.py). Do not edit.\n\n")
        handle.write(case["text"] + "\n")


# ============================================================================
# Snapshot table
# ============================================================================

def snapshot_table(samples_a, samples_b, results):
    """Expected snapshot word per lane A sample index, equal for every frame."""
    table = [None] * len(samples_a)
    for frame, (iq, core, r_even, r_odd) in results.items():
        words = model.snapshot_words(samples_a, samples_b, r_even, r_odd, frame, N_TAPS)
        for index, word in enumerate(words):
            if word is None:
                continue
            assert table[index] in (None, word), "snapshot word %d depends on the frame" % index
            table[index] = word

    # samples before the aligned frame are zero on every lane
    covered = max(index for index, word in enumerate(table) if word is not None) + 1
    return [0 if word is None else word for word in table[:covered]]


# ============================================================================
# Case builder
# ============================================================================

def build_case(case, coef_table):
    name = case["name"]
    outputs = case["outputs"]
    words = word_count(outputs)
    count = 2 * words
    k, mu_g, mu_d = case["lms"]
    print("%s: %d words, %d outputs" % (name, words, outputs))

    # lane samples
    if case.get("counting"):
        samples_a, samples_b = counting_pair(count, case["seed"], DATA_START)
    else:
        bursts = [(start, count + FADE_SAMPLES if end is None else end) for start, end in case["bursts"]]
        samples_a, samples_b = balanced_pair(count, case["seed"], case["noise_rms"], case["noise_high"],
                                             case["tones"], case["gain_mismatch"], case["delay_mismatch"],
                                             bursts)

    # freeze in the middle of the gap, in outputs from the valid rise
    freeze_output = NEVER
    freeze_slot = None
    if case["freeze"]:
        burst, gap = case["freeze"]
        freeze_output = 8 * ZERO_FRAMES - 4 * (FIRST_FRAME + LAST_FRAME) + burst + gap // 2 + 150
        freeze_slot = freeze_output + OUTPUT_LATENCY

    # model per candidate frame
    results = {}
    for frame in range(FIRST_FRAME, LAST_FRAME + 1):
        results[frame] = model.run_channel(samples_a, samples_b, frame, outputs, coef_table, case["fcw"],
                                           N_TAPS, k, mu_g, mu_d, case["gain"], case["delay"],
                                           case["control"] & 1, freeze_slot)

    # flush length does not matter, data starts after the leading zero frames
    for flush in (model.FLUSH_CYCLES - 1, model.FLUSH_CYCLES + 1):
        iq = model.run_channel(samples_a, samples_b, LAST_FRAME, outputs, coef_table, case["fcw"],
                               N_TAPS, k, mu_g, mu_d, case["gain"], case["delay"],
                               case["control"] & 1, freeze_slot, flush)[0]
        assert np.array_equal(iq, results[LAST_FRAME][0]), "%s depends on the flush length" % name

    # final accumulators, held from any freeze cycle within the margin
    final_gain = final_delay = NEVER
    if freeze_output != NEVER:
        finals = set()
        for frame, (iq, core, r_even, r_odd) in results.items():
            cycle = model.LEAD_CYCLES + freeze_slot
            quiet = range(cycle - FREEZE_MARGIN, cycle + FREEZE_MARGIN)
            assert all(core.step_g[n] == 0 and core.step_d[n] == 0 for n in quiet), "%s freeze not quiet" % name
            finals.add((core.g_acc[-1], core.d_acc[-1]))
        assert len(finals) == 1, "%s final accumulators depend on the frame" % name
        final_gain, final_delay = finals.pop()

    iq, core, r_even, r_odd = results[FIRST_FRAME]
    data_pair = 8 * (ZERO_FRAMES - FIRST_FRAME) + 8
    ok = True

    # convergence
    if case["freeze"]:
        burst, gap = case["freeze"]
        steady = data_pair + burst - FADE_SAMPLES // 2
        figures = residual_windows(r_even, r_odd, data_pair, steady)
        frozen = residual_windows(r_even, r_odd, data_pair + burst + gap, data_pair + burst + gap + 600)
        unadapted = model.run_channel(samples_a, samples_b, FIRST_FRAME, outputs, coef_table, case["fcw"],
                                      N_TAPS, k, mu_g, mu_d, case["gain"], case["delay"], 1)
        reference = residual_windows(unadapted[2], unadapted[3], data_pair, steady)
        converged = 10.0 * math.log10(np.mean([10.0 ** (f / 10.0) for f in figures[-3:]]))
        drop = figures[0] - converged
        print("  residual power per %d pairs, dB re 1 LSB^2: %s" % (WINDOW_PAIRS, " ".join("%.1f" % f for f in figures)))
        print("  without adaptation: %s" % " ".join("%.1f" % f for f in reference))
        print("  frozen burst: %s" % " ".join("%.1f" % f for f in frozen))
        print("  drop from first window %.1f dB, from unadapted %.1f dB (required %.0f)"
              % (drop, np.mean(reference) - converged, REQUIRED_DROP_DB))
        print("  freeze at output %d, final GAIN 0x%06x (%.5f), DELAY 0x%06x (%+.4f samples)"
              % (freeze_output, final_gain, final_gain / 2**22, final_delay, final_delay / 2**19 - 8))
        print("  ideal gain %.5f, delay %+.4f" % (1 / case["gain_mismatch"], -case["delay_mismatch"]))
        ok = drop >= REQUIRED_DROP_DB and max(frozen) < converged + 3.0
    elif not case.get("counting"):
        figures = residual_windows(r_even, r_odd, data_pair, outputs)
        print("  residual power first %.1f dB, last %.1f dB re 1 LSB^2" % (figures[0], figures[-1]))
    print_trajectory(core)

    # integer crossings
    crossings = sum(1 for n in range(1, len(core.dint)) if core.dint[n] != core.dint[n - 1])
    print("  integer delay changes %d, dint %d to %d" % (crossings, min(core.dint), max(core.dint)))
    if name == "delay_step":
        ups = sum(1 for n in range(1, len(core.dint)) if core.dint[n] > core.dint[n - 1])
        print("  %d steps up, %d steps down" % (ups, crossings - ups))
        ok = ups >= 1 and crossings - ups >= 1

    # files
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        os.remove(os.path.join(folder, stale))
    params = [words, ZERO_FRAMES, case["fcw"], model.lms_cfg_word(k, mu_g, mu_d), case["gain"], case["delay"],
              case["control"], case["offset"] & 0xFFFFFFFF, outputs, FIRST_FRAME, LAST_FRAME, freeze_output,
              final_gain, final_delay, 0, 0]
    write_lines(os.path.join(folder, "params.hex"), params, 8)
    write_lines(os.path.join(folder, "lane_a.hex"), model.lane_words(samples_a), 6)
    write_lines(os.path.join(folder, "lane_b.hex"), model.lane_words(samples_b), 6)
    coef_words = [model.pack_coef_word(taps, N_TAPS) for taps in coef_table]
    write_lines(os.path.join(folder, "coef_even.hex"), coef_words, 32)
    write_lines(os.path.join(folder, "coef_odd.hex"), coef_words, 32)
    for frame, result in results.items():
        write_lines(os.path.join(folder, "expected_f%d.hex" % frame), result[0], 8)
    if case.get("counting"):
        write_lines(os.path.join(folder, "snapshot_expected.hex"), snapshot_table(samples_a, samples_b, results), 16)
    write_readme(folder, case)
    return ok


# ============================================================================
# Lock timing
# ============================================================================
# Each scenario gives the frame position of the first word that lane A pops
# and the offset of lane B in words. Lane A at every position with no
# offset, then each offset with either lane starting on a frame's first word.

LOCK_SCENARIOS = ([(first, 0) for first in range(model.FRAME_WORDS)]
                  + [(first, offset) for offset in (-3, -2, -1, 1, 2, 3) for first in (0, offset % model.FRAME_WORDS)])


def build_lock_timing():
    print("lock_timing: %d scenarios" % len(LOCK_SCENARIOS))
    lines = [len(LOCK_SCENARIOS)]
    for first_a, offset in LOCK_SCENARIOS:
        lock_a, lock_b, skew, aligned = model.lane_alignment(first_a, first_a - offset)
        print("  lane A from position %d, lane B offset %+d: locks at cycles %d and %d, skew %d, aligned at %d"
              % (first_a, offset, lock_a, lock_b, skew, aligned))
        lines.append((first_a << 24) | ((offset & 0xFF) << 16) | (skew << 8) | aligned)

    folder = os.path.join(CASES_DIR, "lock_timing")
    os.makedirs(folder, exist_ok=True)
    for stale in os.listdir(folder):
        os.remove(os.path.join(folder, stale))
    write_lines(os.path.join(folder, "timing.hex"), lines, 8)
    write_readme(folder, dict(text=(
        "Marker lock and lane alignment from the first pop. Line 0 holds the number of scenarios\n"
        "and each line after it one scenario: [31:24] frame position of the first word that\n"
        "lane A pops, [23:16] offset of lane B in words (two's complement, lane B word j\n"
        "arrives with lane A word j + offset), [15:8] measured skew c, [7:0] the core cycle,\n"
        "counted from the first pop of both lanes, whose pair enters the alignment register\n"
        "first.")))


# ============================================================================
# Main
# ============================================================================

def main():
    coef_table = model.fracdelay_set(N_TAPS)
    failed = [case["name"] for case in CASES if not build_case(case, coef_table)]
    build_lock_timing()
    if failed:
        print("FAIL: %s" % " ".join(failed))
        return 1
    print("all cases written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
