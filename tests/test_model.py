import re
import shutil
from pathlib import Path

import numpy as np
import pytest

from model import phrae_model as chip
from model.case_files import check_case
from model.generate_cases import prototype_coefficients

CASES = Path(__file__).resolve().parent / "cases"
BENCH_PACKAGE = Path(__file__).resolve().parents[1] / "tb" / "ddm_tb_pkg.sv"


def ascii_nibbles(text):
    return [nibble for byte in text.encode() for nibble in (byte >> 4, byte & 0xF)]


def test_crc_check_value():
    assert chip.crc16(ascii_nibbles("123456789")) == 0x29B1


def test_packet_crc_catches_a_flipped_nibble():
    request = chip.write_request(0x0103, [0x12345678, 0x9ABCDEF0])
    decoded = chip.parse_packet(request)
    assert decoded["payload"] == [0x12345678, 0x9ABCDEF0]
    assert decoded["size"] == len(request) == 2 + 9 + 16 + 4

    request[15] ^= 0x4
    with pytest.raises(ValueError, match="CRC"):
        chip.parse_packet(request)


@pytest.mark.parametrize("prn, taps, octal", [(1, (2, 6), 0o1440), (2, (3, 7), 0o1620),
                                              (3, (4, 8), 0o1710), (4, (5, 9), 0o1744)])
def test_first_chips_of_ca_code(prn, taps, octal):
    chips = chip.code_sequence(0xFFFFF | (taps[0] << 20) | (taps[1] << 24))
    first = int("".join(str(int(value)) for value in chips[:10]), 2)
    assert first == octal
    assert chips.sum() == 512


def test_code_nco_carry_and_restart():
    band = chip.BandConfig(code_init=chip.RESET_CODE_INIT, code_step=1 << 31, code_phase=1 << 31)
    sequence = chip.code_sequence(band.code_init)
    chips = chip.code_chips(band, 40)
    assert list(chips) == [sequence[(kappa + 1) // 2] for kappa in range(40)]

    signs = chip.lag_signs(chips, 0, 40, 8)
    assert np.all(signs[np.triu_indices(8, 1)] == 1)
    assert signs[10, 3] == 1 - 2 * chips[7]


def test_first_word_rule_and_slip():
    lane0 = [0xEE, 0x12, 0x3F]
    lane1 = [0x77, 0x80, 0x01, 0x99]
    real, imag = chip.paired_stream(lane0, lane1, chip.slip_register(0, 0))
    assert list(real) == [-2, -2, 1, 2, 3, -1]
    assert list(imag) == [7, 7, -8, 0, 0, 1]

    real, imag = chip.paired_stream(lane0, lane1, chip.slip_register(1, 3))
    assert list(real) == [0, -2, -2, 1, 2, 3]
    assert list(imag) == [0, 0, 0, 7, 7, -8]


def test_filter_bank_against_float_dft():
    rng = np.random.default_rng(3)
    real = rng.integers(-8, 8, 800)
    imag = rng.integers(-8, 8, 800)
    coef = [0] * 64
    coef[:8] = list(rng.integers(-128, 128, 8))
    outputs = chip.filter_bank(real, imag, coef, range(8))

    branch = (np.asarray(coef[:8]) * (real + 1j * imag).reshape(-1, 8))
    reference = np.fft.fft(branch, axis=1)
    for channel in range(8):
        out_real, out_imag = outputs[channel]
        assert np.abs(out_real - reference[:, channel].real).max() <= 8
        assert np.abs(out_imag - reference[:, channel].imag).max() <= 8


def direct_channel(x, coef, block, channel):
    total = [0, 0]
    for r in range(8):
        a = b = 0
        for t in range(8):
            n = 8 * (block - t) + r
            if n >= 0:
                a += coef[8 * t + r] * int(x[n].real)
                b += coef[8 * t + r] * int(x[n].imag)
        rotated = chip.rotate(a, b, (r * channel) % 8)
        total = [total[0] + rotated[0], total[1] + rotated[1]]
    return total


def direct_map(code_i, code_q, band, n_coh, n_sum, lags):
    chips = [int(value) for value in chip.code_chips(band, n_coh * n_sum)]
    cells = [[0] * lags for _ in range(16)]
    for interval in range(n_sum):
        for d in range(16):
            step = (band.dop_base + d * band.dop_step) % 2**32
            for lag in range(lags):
                sum_i = sum_q = 0
                for n in range(n_coh):
                    k = ((n * step) % 2**32) >> 29
                    value_i = int(chip.CODE_VALUES[code_i[interval * n_coh + n]])
                    value_q = int(chip.CODE_VALUES[code_q[interval * n_coh + n]])
                    wiped_i = value_i * int(chip.CARRIER_COS[k]) + value_q * int(chip.CARRIER_SIN[k])
                    wiped_q = value_q * int(chip.CARRIER_COS[k]) - value_i * int(chip.CARRIER_SIN[k])
                    kappa = interval * n_coh + n
                    line = chips[kappa - lag] if kappa - lag >= 0 else 0
                    sum_i += wiped_i * (1 - 2 * line)
                    sum_q += wiped_q * (1 - 2 * line)
                result = min((sum_i ** 2 + sum_q ** 2) >> band.shift, 2**32 - 1)
                cells[d][lag] = result if interval == 0 else min(cells[d][lag] + result, 2**32 - 1)
    return cells


def test_filter_bank_against_direct_sum():
    rng = np.random.default_rng(5)
    x = rng.integers(-8, 8, 160) + 1j * rng.integers(-8, 8, 160)
    coef = [int(value) for value in rng.integers(-128, 128, 64)]
    outputs = chip.filter_bank(x.real.astype(int), x.imag.astype(int), coef, range(8))
    for channel in range(8):
        for block in range(20):
            assert [outputs[channel][0][block], outputs[channel][1][block]] == direct_channel(x, coef, block, channel)


def test_correlators_against_direct_sum():
    rng = np.random.default_rng(6)
    code_i = rng.integers(0, 4, 120)
    code_q = rng.integers(0, 4, 120)
    band = chip.BandConfig(dop_base=0xF1234567, dop_step=0x00A54321, code_step=0x5A000000,
                           code_init=0x0390A3C5, code_phase=0xC0000000, shift=1)
    cells = chip.summation_map(code_i, code_q, band, 0, 40, 3, 12)
    assert cells.tolist() == direct_map(code_i, code_q, band, 40, 3, 12)


def test_tone_lands_in_its_channel():
    n = np.arange(8 * 400)
    coef = prototype_coefficients()
    for channel in range(8):
        tone = 6 * np.exp(2j * np.pi * (channel / 8 + 1e-4) * n + 0.3j)
        outputs = chip.filter_bank(np.round(tone.real).astype(int), np.round(tone.imag).astype(int), coef, range(8))
        power = [np.mean(outputs[c][0][8:] ** 2 + outputs[c][1][8:] ** 2) for c in range(8)]
        assert int(np.argmax(power)) == channel
        assert power[channel] > 100 * sorted(power)[-2]


def test_requantizer_codes():
    codes = chip.requantize([0, 1, 99, 100, 101, -1, -99, -100, -101], 100)
    assert list(chip.CODE_VALUES[codes]) == [1, 1, 1, 3, 3, -1, -1, -3, -3]


def test_power_and_bank_saturation():
    count = 10000
    code_i = np.ones(count, dtype=np.int64)
    code_q = np.ones(count, dtype=np.int64)
    signs = np.ones((count, 4), dtype=np.int64)
    band = chip.BandConfig(shift=0)
    assert np.all(chip.interval_results(code_i, code_q, band, signs) == chip.WORD_MASK)

    band.shift = 2
    power = (9 * count) ** 2 + (3 * count) ** 2
    assert np.all(chip.interval_results(code_i, code_q, band, signs) == power >> 2)
    assert chip.bank_add(np.int64(0xFFFFFFF0), np.int64(0x20)) == chip.WORD_MASK
    assert chip.bank_add(np.int64(0x7FFFFFFF), np.int64(0x80000000)) == chip.WORD_MASK
    assert chip.bank_add(np.int64(0x7FFFFFFF), np.int64(0x7FFFFFFF)) == 0xFFFFFFFE


@pytest.mark.parametrize("name", ["workload", "saturation", "contention", "ncoh_change", "ramp"])
def test_case_files_match_model(name):
    assert check_case(CASES / name) == []


def test_corrupted_expected_map_is_caught(tmp_path):
    copy = tmp_path / "workload"
    shutil.copytree(CASES / "workload", copy)
    lines = (copy / "expected_b2.hex").read_text().splitlines()
    lines[100] = f"{int(lines[100], 16) ^ 1:08x}"
    (copy / "expected_b2.hex").write_text("\n".join(lines) + "\n")
    faults = check_case(copy)
    assert len(faults) == 1 and faults[0].startswith("band 2 map 0: cell 100")


def test_response_latency_of_a_one_word_read():
    assert chip.response_latency(1) == (10.5, 11.5)


def test_bench_latency_limits_match_model():
    text = BENCH_PACKAGE.read_text()
    limits = [float(re.search(rf"localparam real {name} = ([0-9.]+);", text).group(1))
              for name in ("ANSWER_MIN", "ANSWER_MAX")]
    assert tuple(limits) == chip.response_latency(1)


# the bench's host reset steps: asserted 3 ns after an edge for four host cycles
@pytest.mark.parametrize("words, cycles, outcome", [(1, 2, "lost"), (1, 5, "dropped"), (1, 9, "dropped"),
                                                    (4, 5, "after"), (1, 12, "cut")])
def test_host_reset_outcome(words, cycles, outcome):
    assert_ns = cycles * chip.HOST_PERIOD_NS + 3.0
    release_ns = assert_ns + 4 * chip.HOST_PERIOD_NS
    assert chip.host_reset_outcome(words, assert_ns, release_ns) == outcome


def test_minimum_host_reset_drops_every_taken_one_word_response():
    for tenth in range(50, 101):
        assert_ns = tenth * chip.HOST_PERIOD_NS / 10
        assert chip.host_reset_outcome(1, assert_ns, assert_ns + 4 * chip.HOST_PERIOD_NS) == "dropped"
