import argparse
import math
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import phrae_model as chip
from model.case_files import Case, check_case, peak_of, write_case

BLOCK_RATE = 10e6
CODE_STEP = round(0.1023 * 2**32)
PRN_TAPS = {1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9)}
CASES = ("workload", "saturation", "contention", "ncoh_change", "ramp")

# input sample 8q + r reaches its largest tap at block q + (31.5 - r) / 8, so the
# bank delays the code by 24.5 input samples on average.
FILTER_DELAY = 24.5 / 8


@dataclass
class Emitter:
    prn: int
    channel: int
    doppler_bin: int
    offset_hz: float
    amplitude: float
    lag: int
    phase: float


@dataclass
class Scenario:
    name: str
    n_coh: int
    n_sum: int
    start_block: int
    summations: int
    expected_count: int
    slip: int
    dop_step_hz: float
    noise: float
    threshold_scale: float
    shifts: tuple
    emitters: tuple
    seed: int
    extra_blocks: int = 0


def prototype_coefficients():
    taps = np.arange(64)
    shaped = np.sinc((taps - 31.5) / 8) * np.hamming(64)
    return [int(value) for value in np.round(shaped * 127 / shaped.max())]


def prn_code_init(prn):
    first, second = PRN_TAPS[prn]
    return 0xFFFFF | (first << 20) | (second << 24)


def phase_step(hz):
    return round(hz / BLOCK_RATE * 2**32)


def replica_start(prn, lag):
    lead = (lag - FILTER_DELAY) * CODE_STEP / 2**32
    whole = math.floor(lead)
    code_phase = min(round((lead - whole) * 2**32), chip.WORD_MASK)
    return chip.code_init_after(prn_code_init(prn), whole), code_phase


def target_lag(band, lags):
    return min(22 + 2 * band, lags - 2)


def emitter_signal(emitter, n, scenario):
    # the code restarts with every summation, as the replica does
    period = scenario.n_sum * scenario.n_coh
    local = np.mod(n / 8 - scenario.start_block, period)
    index = np.floor(local * CODE_STEP / 2**32).astype(np.int64) % chip.CODE_PERIOD
    bpsk = 1 - 2 * chip.code_sequence(prn_code_init(emitter.prn))[index]

    doppler = (emitter.doppler_bin - 8) * scenario.dop_step_hz + emitter.offset_hz
    cycles = n * (emitter.channel / 8 + doppler / (8 * BLOCK_RATE))
    return emitter.amplitude * bpsk * np.exp(2j * np.pi * cycles + 1j * emitter.phase)


def lane_word_count(scenario):
    blocks = scenario.start_block + scenario.summations * scenario.n_sum * scenario.n_coh + 16
    blocks += scenario.extra_blocks
    delay0, delay1 = chip.slip_lanes(scenario.slip)
    return 4 * blocks + (max(delay0, delay1) + 1) // 2


def pack_words(samples):
    samples = np.asarray(samples, dtype=np.int64) & 0xF
    return [int(value) for value in (samples[0::2] << 4) | samples[1::2]]


def lanes_from_stream(real, imag, slip, words):
    # real[k] is x(k) of the paired stream, so lane sample j of the stimulus is x(j + slip)
    delay0, delay1 = chip.slip_lanes(slip)
    return pack_words(real[delay0:delay0 + 2 * words]), pack_words(imag[delay1:delay1 + 2 * words])


def synthesize(scenario, lags):
    words = lane_word_count(scenario)
    rng = np.random.default_rng(scenario.seed)
    n = np.arange(-2, 2 * words + 2, dtype=np.float64)

    signal = rng.normal(0.0, scenario.noise, n.size) + 1j * rng.normal(0.0, scenario.noise, n.size)
    for emitter in scenario.emitters:
        signal += emitter_signal(emitter, n, scenario)
    real = np.clip(np.floor(signal.real + 0.5), -8, 7).astype(np.int64)
    imag = np.clip(np.floor(signal.imag + 0.5), -8, 7).astype(np.int64)
    lane0, lane1 = lanes_from_stream(real, imag, scenario.slip, words)

    dop_step = phase_step(scenario.dop_step_hz)
    bands = []
    for index, emitter in enumerate(scenario.emitters):
        code_init, code_phase = replica_start(emitter.prn, emitter.lag)
        bands.append(chip.BandConfig(
            channel=emitter.channel,
            dop_base=(-8 * dop_step) & chip.WORD_MASK,
            dop_step=dop_step,
            code_step=CODE_STEP,
            code_init=code_init,
            code_phase=code_phase,
            shift=scenario.shifts[index],
        ))
    config = chip.ChipConfig(
        n_coh=scenario.n_coh,
        n_sum=scenario.n_sum,
        start_block=scenario.start_block,
        slip=scenario.slip,
        coef=prototype_coefficients(),
        bands=bands,
    )

    # threshold from the channel's own level over the recorded blocks
    real_stream, imag_stream = chip.paired_stream(lane0, lane1, config.slip)
    outputs = chip.filter_bank(real_stream, imag_stream, config.coef, [band.channel for band in bands])
    recorded = slice(scenario.start_block, scenario.start_block + scenario.summations * scenario.n_sum * scenario.n_coh)
    for band in bands:
        out_real, out_imag = outputs[band.channel]
        level = math.sqrt(np.mean(out_real[recorded] ** 2 + out_imag[recorded] ** 2) / 2)
        band.threshold = round(scenario.threshold_scale * level)

    maps = chip.run_chip(lane0, lane1, config, scenario.expected_count, lags)
    return Case(scenario.name, config, lane0, lane1, scenario.summations, lags, scenario.expected_count, maps)


def ramp_case(lags):
    start_block = 240
    words = 4 * (start_block + 16)
    ramp = pack_words(np.arange(2 * words) & 0xF)
    config = chip.ChipConfig(
        start_block=start_block,
        coef=prototype_coefficients(),
        bands=[chip.BandConfig(channel=band, threshold=256, code_step=CODE_STEP) for band in range(4)],
        ctrl=chip.CTRL_RUN | chip.CTRL_LANE_EN | chip.CTRL_RAMP_CHECK,
    )
    return Case("ramp", config, ramp, list(ramp), 0, lags, 0, [])


def scenarios(lags):
    def emitters(channels, bins, offsets, amplitudes):
        rng = np.random.default_rng(7)
        return tuple(
            Emitter(prn=band + 1, channel=channels[band], doppler_bin=bins[band], offset_hz=offsets[band],
                    amplitude=amplitudes[band], lag=target_lag(band, lags), phase=rng.uniform(0, 2 * np.pi))
            for band in range(4)
        )

    return {
        "workload": Scenario(
            name="workload", n_coh=1000, n_sum=1, start_block=9, summations=3, expected_count=3,
            slip=chip.slip_register(0, 1), dop_step_hz=5000.0, noise=1.8, threshold_scale=1.0,
            shifts=(1, 3, 5, 7), seed=11,
            emitters=emitters((1, 2, 5, 7), (7, 9, 6, 10), (400.0, -300.0, 250.0, -150.0), (0.7, 0.7, 0.7, 0.7)),
        ),
        # at 1,000 samples no result can reach 2^32 - 1 (|A| <= 9,000), so this case
        # runs 6,000 samples an interval with SHIFT = 0 and a strong, clean signal
        "saturation": Scenario(
            name="saturation", n_coh=6000, n_sum=2, start_block=9, summations=1, expected_count=1,
            slip=0, dop_step_hz=10000000.0 / 6000 / 4, noise=0.3, threshold_scale=0.1,
            shifts=(0, 0, 0, 0), seed=5,
            emitters=emitters((1, 2, 5, 7), (7, 9, 6, 10), (0.0, 0.0, 0.0, 0.0), (3.5, 3.5, 3.5, 3.5)),
        ),
        # odd N_COH, so that the code state saved at an interval end is checked after an
        # odd number of samples
        "contention": Scenario(
            name="contention", n_coh=1001, n_sum=3, start_block=9, summations=2, expected_count=2,
            slip=chip.slip_register(2, 0), dop_step_hz=5000.0, noise=1.8, threshold_scale=1.0,
            shifts=(2, 2, 4, 4), seed=13,
            emitters=emitters((6, 0, 3, 1), (8, 6, 10, 7), (-200.0, 350.0, 100.0, -400.0), (0.7, 0.7, 0.7, 0.7)),
        ),
        # the lanes also carry 2,000 blocks for the stop after the change (the replay of a
        # 2,000-sample interval and its drain last about 1,600 blocks) and two summations
        # at 1,000, and stop well before a third could complete.
        "ncoh_change": Scenario(
            name="ncoh_change", n_coh=2000, n_sum=1, start_block=9, summations=1, expected_count=1,
            slip=chip.slip_register(1, 3), dop_step_hz=2500.0, noise=1.8, threshold_scale=1.0,
            shifts=(3, 3, 3, 3), seed=14, extra_blocks=2000 + 2 * 1000,
            emitters=emitters((2, 7, 1, 5), (8, 9, 7, 6), (300.0, -100.0, 200.0, 0.0), (0.7, 0.7, 0.7, 0.7)),
        ),
    }


def wrong_load_differs(case, scenario):
    wrong = chip.run_chip(case.lane0, case.lane1, case.config, scenario.expected_count, case.lags, wrong_load=True)
    faults = []
    lines = []
    for band in range(4):
        for index in range(scenario.expected_count):
            good = case.maps[band][index]
            bad = wrong[band][index]
            peak_bin, peak_lag = peak_of(good)
            if not np.array_equal(good[:2], bad[:2]):
                faults.append(f"band {band}: a wrong load changed bins 0 and 1")
            if good[peak_bin, peak_lag] == bad[peak_bin, peak_lag] or np.array_equal(good[2:, 21:], bad[2:, 21:]):
                faults.append(f"band {band} map {index}: a wrong load leaves the high lags unchanged")
        change = bad[peak_bin, peak_lag] / good[peak_bin, peak_lag] - 1
        changed = np.count_nonzero(good[2:, 21:] != bad[2:, 21:])
        lines.append(f"  band {band}: wrong lag-line load changes the peak by {100 * change:+.1f}% "
                     f"and {changed} of {good[2:, 21:].size} cells at lags above 20 in bins 2 to 15")
    return faults, lines


def saturation_reached(case):
    faults = []
    for band in range(4):
        cells = case.maps[band][0]
        if not np.any(cells == chip.WORD_MASK):
            faults.append(f"band {band}: no map cell reaches 2^32 - 1")
    return faults


def summarize(case, scenario):
    lines = []
    for band, emitter in enumerate(scenario.emitters):
        doppler = (emitter.doppler_bin - 8) * scenario.dop_step_hz + emitter.offset_hz
        settings = case.config.bands[band]
        found = []
        for index in range(scenario.expected_count):
            cells = case.maps[band][index]
            peak_bin, peak_lag = peak_of(cells)
            ratio = cells[peak_bin, peak_lag] / max(float(np.median(cells)), 1.0)
            saturated = np.count_nonzero(cells == chip.WORD_MASK)
            found.append(f"({peak_bin},{peak_lag}) x{ratio:.0f}" + (f" {saturated} saturated" if saturated else ""))
        lines.append(
            f"  band {band}: ch {emitter.channel} PRN {emitter.prn} {doppler:+.0f} Hz "
            f"T {settings.threshold} SHIFT {settings.shift} expect ({emitter.doppler_bin},{emitter.lag}) "
            f"peaks {' '.join(found)}"
        )
    return lines


def peak_faults(case, scenario):
    faults = []
    for band, emitter in enumerate(scenario.emitters):
        for index in range(scenario.expected_count):
            cells = case.maps[band][index]
            peak_bin, peak_lag = peak_of(cells)
            if scenario.name == "saturation":
                # several cells saturate, so the largest may sit one bin away
                placed = abs(peak_bin - emitter.doppler_bin) <= 1 and abs(peak_lag - emitter.lag) <= 1
            else:
                # one lag is a tenth of a chip, so noise can move the top of the correlation by one lag
                placed = peak_bin == emitter.doppler_bin and abs(peak_lag - emitter.lag) <= 1 and peak_lag > 20
            if not placed:
                faults.append(f"band {band} map {index}: peak at ({peak_bin},{peak_lag}), "
                              f"expected ({emitter.doppler_bin},{emitter.lag})")
            elif scenario.name != "saturation" and cells[peak_bin, peak_lag] < 10 * np.median(cells):
                faults.append(f"band {band} map {index}: peak less than ten times the median")
    return faults


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases from the model.")
    parser.add_argument("--lags", type=int, default=chip.DEFAULT_LAGS)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--only", nargs="*", choices=CASES)
    args = parser.parse_args(argv)
    if not 24 <= args.lags <= 48:
        parser.error("--lags must lie within 24 to 48")

    command = f"python3 -m model.generate_cases --lags {args.lags}"
    faults = []
    began = time.monotonic()
    for name in args.only or CASES:
        case_began = time.monotonic()
        if name == "ramp":
            case = ramp_case(args.lags)
            lines = [f"  {len(case.lane0)} lane words, ramp on both lanes"]
        else:
            scenario = scenarios(args.lags)[name]
            case = synthesize(scenario, args.lags)
            lines = summarize(case, scenario)
            faults += [f"{name}: {fault}" for fault in peak_faults(case, scenario)]
            if name == "saturation":
                faults += [f"{name}: {fault}" for fault in saturation_reached(case)]
            if name == "workload":
                load_faults, load_lines = wrong_load_differs(case, scenario)
                faults += [f"{name}: {fault}" for fault in load_faults]
                lines += load_lines
        write_case(args.out, case, command)
        faults += [f"{name}: {fault}" for fault in check_case(Path(args.out) / name)]
        print(f"{name}: {len(case.lane0)} lane words, {time.monotonic() - case_began:.1f} s")
        print("\n".join(lines))

    print(f"total {time.monotonic() - began:.1f} s")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
