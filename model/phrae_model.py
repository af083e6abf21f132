import math
from dataclasses import dataclass, field

import numpy as np

WORD_MASK = 0xFFFFFFFF
PASSES = 8
BINS = 16
DEFAULT_LAGS = 24
CODE_PERIOD = 1023
RESET_CODE_INIT = 0x062FFFFF

CARRIER_COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
CARRIER_SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)
CODE_VALUES = np.array([1, 3, -1, -3], dtype=np.int64)

G1_FEEDBACK = (2, 9)
G2_FEEDBACK = (1, 2, 5, 7, 8, 9)

REG_ID = 0x0000
REG_CTRL = 0x0001
REG_STATUS = 0x0002
REG_N_COH = 0x0003
REG_N_SUM = 0x0004
REG_SLIP = 0x0005
REG_START_BLOCK = 0x0006
REG_COEF = 0x0010
REG_BAND = 0x0100

BAND_CHANNEL = 0x0
BAND_THRESHOLD = 0x1
BAND_DOP_BASE = 0x2
BAND_DOP_STEP = 0x3
BAND_CODE_STEP = 0x4
BAND_CODE_INIT = 0x5
BAND_CODE_PHASE = 0x6
BAND_SHIFT = 0x7

CTRL_RUN = 1 << 0
CTRL_LANE_EN = 1 << 1
CTRL_RAMP_CHECK = 1 << 2

OP_WRITE = 0x1
OP_READ = 0x2
OP_MAP_READ = 0x3
OP_WRITE_ACK = 0x9
OP_READ_DATA = 0xA
OP_MAP_DATA = 0xB
START_CODE = (0xA, 0x5)


def signed(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


@dataclass
class BandConfig:
    channel: int = 0
    threshold: int = 0
    dop_base: int = 0
    dop_step: int = 0
    code_step: int = 0
    code_init: int = RESET_CODE_INIT
    code_phase: int = 0
    shift: int = 0


@dataclass
class ChipConfig:
    n_coh: int = 1000
    n_sum: int = 1
    start_block: int = 0
    slip: int = 0
    coef: list = field(default_factory=lambda: [0] * 64)
    bands: list = field(default_factory=lambda: [BandConfig(channel=b) for b in range(4)])
    ctrl: int = CTRL_RUN | CTRL_LANE_EN


# lanes and slip

def lane_samples(words):
    """Samples of one lane in the order the core reads them.

    Word 0 of the stimulus holds the samples presented on the first rising
    and falling edges, and is the first word written into the lane FIFO.
    """
    words = np.asarray(words, dtype=np.int64)
    nibbles = np.stack([words >> 4, words & 0xF], axis=1).reshape(-1)
    return signed(nibbles, 4)


def slip_register(lane0, lane1):
    return (lane0 & 3) | ((lane1 & 3) << 2)


def slip_lanes(slip):
    return slip & 3, (slip >> 2) & 3


def delay_samples(samples, delay):
    delayed = np.zeros_like(samples)
    delayed[delay:] = samples[:len(samples) - delay]
    return delayed


def paired_stream(lane0_words, lane1_words, slip):
    count = min(len(lane0_words), len(lane1_words))
    delay0, delay1 = slip_lanes(slip)
    real = delay_samples(lane_samples(lane0_words[:count]), delay0)
    imag = delay_samples(lane_samples(lane1_words[:count]), delay1)
    return real, imag


def ramp_counts(lane0_words, lane1_words, slip):
    """LANE0_ERRORS, LANE1_ERRORS and PAIR_ERRORS after the slip.

    Sample 0 has no predecessor and is not counted by the lane checks.
    """
    real, imag = paired_stream(lane0_words, lane1_words, slip)

    def lane_errors(stream):
        return int(np.count_nonzero((stream[1:] & 0xF) != ((stream[:-1] + 1) & 0xF)))

    counts = (lane_errors(real), lane_errors(imag), int(np.count_nonzero(real != imag)))
    return tuple(min(count, 0xFFFF) for count in counts)


# filter bank

def scale_half_root(u):
    return (181 * u) >> 8


def rotate(a, b, k):
    if k == 0:
        return a, b
    if k == 1:
        return scale_half_root(a + b), scale_half_root(b - a)
    if k == 2:
        return b, -a
    if k == 3:
        return scale_half_root(b - a), scale_half_root(-a - b)
    if k == 4:
        return -a, -b
    if k == 5:
        return scale_half_root(-a - b), scale_half_root(a - b)
    if k == 6:
        return -b, a
    return scale_half_root(a - b), scale_half_root(a + b)


def branches(real, imag, coef):
    taps = np.asarray(coef, dtype=np.int64).reshape(8, 8)
    blocks = len(real) // 8
    block_real = np.asarray(real[:blocks * 8], dtype=np.int64).reshape(blocks, 8)
    block_imag = np.asarray(imag[:blocks * 8], dtype=np.int64).reshape(blocks, 8)
    branch_real = np.zeros((blocks, 8), dtype=np.int64)
    branch_imag = np.zeros((blocks, 8), dtype=np.int64)
    for t in range(8):
        branch_real[t:] += taps[t] * block_real[:blocks - t]
        branch_imag[t:] += taps[t] * block_imag[:blocks - t]
    return branch_real, branch_imag


def channel_output(branch_real, branch_imag, channel):
    out_real = np.zeros(branch_real.shape[0], dtype=np.int64)
    out_imag = np.zeros(branch_real.shape[0], dtype=np.int64)
    for r in range(8):
        a, b = rotate(branch_real[:, r], branch_imag[:, r], (r * channel) % 8)
        out_real += a
        out_imag += b
    return out_real, out_imag


def filter_bank(real, imag, coef, channels):
    branch_real, branch_imag = branches(real, imag, coef)
    assert np.abs(branch_real).max(initial=0) <= 8192 and np.abs(branch_imag).max(initial=0) <= 8192
    outputs = {}
    for channel in channels:
        out_real, out_imag = channel_output(branch_real, branch_imag, channel)
        assert np.abs(out_real).max(initial=0) <= 92682 and np.abs(out_imag).max(initial=0) <= 92682
        outputs[channel] = (out_real, out_imag)
    return outputs


# requantizer

def requantize(part, threshold):
    part = np.asarray(part, dtype=np.int64)
    sign = part < 0
    magnitude = (part >= threshold) | (part <= -threshold)
    return (sign.astype(np.int64) << 1) | magnitude.astype(np.int64)


def band_samples(out_real, out_imag, threshold):
    code_i = requantize(out_real, threshold)
    code_q = requantize(out_imag, threshold)
    return code_i, code_q


def smp_data(code_i, code_q):
    return (np.asarray(code_i) << 2) | np.asarray(code_q)


# code generator

def register_states(state, feedback):
    states = np.empty(CODE_PERIOD, dtype=np.int64)
    for step in range(CODE_PERIOD):
        states[step] = state
        bit = 0
        for stage in feedback:
            bit ^= (state >> stage) & 1
        state = ((state << 1) & 0x3FF) | bit
    assert state == states[0]
    return states


def tap_bits(states, tap):
    if 1 <= tap <= 10:
        return (states >> (tap - 1)) & 1
    return np.zeros_like(states)


def code_sequence(code_init):
    """Chip after 0 to 1022 shifts from CODE_INIT; the sequence repeats after 1023."""
    g1 = register_states(code_init & 0x3FF, G1_FEEDBACK)
    g2 = register_states((code_init >> 10) & 0x3FF, G2_FEEDBACK)
    tap1 = (code_init >> 20) & 0xF
    tap2 = (code_init >> 24) & 0xF
    return ((g1 >> 9) & 1) ^ tap_bits(g2, tap1) ^ tap_bits(g2, tap2)


def code_init_after(code_init, shifts):
    g1 = register_states(code_init & 0x3FF, G1_FEEDBACK)
    g2 = register_states((code_init >> 10) & 0x3FF, G2_FEEDBACK)
    index = shifts % CODE_PERIOD
    return (code_init & ~0xFFFFF & 0xFFFFFFFF) | int(g1[index]) | (int(g2[index]) << 10)


def code_chips(band, count):
    kappa = np.arange(count, dtype=np.uint64)
    fraction = np.uint64(band.code_phase & WORD_MASK) + kappa * np.uint64(band.code_step & WORD_MASK)
    shifts = fraction >> np.uint64(32)
    return code_sequence(band.code_init)[(shifts % np.uint64(CODE_PERIOD)).astype(np.int64)]


def lag_signs(chips, start, n_coh, lags, wrong_load=False):
    """1 - 2 L(start + n, l) as an n_coh by lags matrix.

    With wrong_load the lag line at the pass start keeps the chips of the
    previous pass's end instead of the chips ahead of the interval.
    """
    n = np.arange(n_coh)[:, None]
    lag = np.arange(lags)[None, :]
    index = start + n - lag
    if wrong_load:
        index = np.where(n < lag, index + n_coh, index)
    line = np.where(index >= 0, chips[np.maximum(index, 0)], 0)
    return 1 - 2 * line


# correlators

def wipe(values_i, values_q, band):
    n = np.arange(len(values_i), dtype=np.int64)
    bins = np.arange(BINS, dtype=np.int64)
    steps = (band.dop_base + bins * band.dop_step) & WORD_MASK
    index = ((n[None, :] * steps[:, None]) & WORD_MASK) >> 29
    cos = CARRIER_COS[index]
    sin = CARRIER_SIN[index]
    wiped_i = values_i[None, :] * cos + values_q[None, :] * sin
    wiped_q = values_q[None, :] * cos - values_i[None, :] * sin
    return wiped_i, wiped_q


def interval_results(code_i, code_q, band, signs, wrong_signs=None):
    wiped_i, wiped_q = wipe(CODE_VALUES[code_i], CODE_VALUES[code_q], band)
    sum_i = wiped_i @ signs
    sum_q = wiped_q @ signs
    if wrong_signs is not None:
        sum_i[2:] = wiped_i[2:] @ wrong_signs
        sum_q[2:] = wiped_q[2:] @ wrong_signs
    assert np.abs(sum_i).max() <= 90000 and np.abs(sum_q).max() <= 90000
    power = sum_i * sum_i + sum_q * sum_q
    return np.minimum(power >> band.shift, WORD_MASK)


def bank_add(cell, result):
    return np.minimum(cell + result, WORD_MASK)


def summation_results(code_i, code_q, band, first_block, n_coh, n_sum, lags, wrong_load=False):
    chips = code_chips(band, n_coh * n_sum)
    results = []
    for interval in range(n_sum):
        start = interval * n_coh
        blocks = slice(first_block + start, first_block + start + n_coh)
        signs = lag_signs(chips, start, n_coh, lags)
        wrong_signs = lag_signs(chips, start, n_coh, lags, wrong_load=True) if wrong_load else None
        results.append(interval_results(code_i[blocks], code_q[blocks], band, signs, wrong_signs))
    return results


def summation_map(code_i, code_q, band, first_block, n_coh, n_sum, lags, wrong_load=False):
    results = summation_results(code_i, code_q, band, first_block, n_coh, n_sum, lags, wrong_load)
    cells = results[0]
    for result in results[1:]:
        cells = bank_add(cells, result)
    return cells


def band_codes(lane0_words, lane1_words, config):
    real, imag = paired_stream(lane0_words, lane1_words, config.slip)
    channels = sorted({band.channel for band in config.bands})
    outputs = filter_bank(real, imag, config.coef, channels)
    return [band_samples(*outputs[band.channel], band.threshold) for band in config.bands]


def run_chip(lane0_words, lane1_words, config, summations, lags=DEFAULT_LAGS, wrong_load=False):
    """Maps of every band for summations 0 to summations - 1, run with no stop."""
    length = config.n_coh * config.n_sum
    maps = []
    for band, (code_i, code_q) in zip(config.bands, band_codes(lane0_words, lane1_words, config)):
        band_maps = []
        for index in range(summations):
            first_block = config.start_block + index * length
            assert first_block + length <= len(code_i), "lane words end before the summation"
            band_maps.append(summation_map(code_i, code_q, band, first_block, config.n_coh,
                                           config.n_sum, lags, wrong_load))
        maps.append(band_maps)
    return maps


def map_cells(cells):
    return [int(value) for value in np.asarray(cells).reshape(-1)]


# registers

def band_address(band, offset):
    return REG_BAND + 0x10 * band + offset


def coef_words(coef):
    words = []
    for word in range(16):
        value = 0
        for byte in range(4):
            value |= (coef[4 * word + byte] & 0xFF) << (8 * byte)
        words.append(value)
    return words


def register_writes(config):
    writes = [
        (REG_N_COH, config.n_coh),
        (REG_N_SUM, config.n_sum),
        (REG_START_BLOCK, config.start_block),
        (REG_SLIP, config.slip),
    ]
    for word, value in enumerate(coef_words(config.coef)):
        writes.append((REG_COEF + word, value))
    for index, band in enumerate(config.bands):
        writes += [
            (band_address(index, BAND_CHANNEL), band.channel),
            (band_address(index, BAND_THRESHOLD), band.threshold),
            (band_address(index, BAND_DOP_BASE), band.dop_base & WORD_MASK),
            (band_address(index, BAND_DOP_STEP), band.dop_step & WORD_MASK),
            (band_address(index, BAND_CODE_STEP), band.code_step & WORD_MASK),
            (band_address(index, BAND_CODE_INIT), band.code_init),
            (band_address(index, BAND_CODE_PHASE), band.code_phase & WORD_MASK),
            (band_address(index, BAND_SHIFT), band.shift),
        ]
    writes.append((REG_CTRL, config.ctrl))
    return writes


def config_from_writes(writes):
    registers = {}
    for address, value in writes:
        registers[address] = value & WORD_MASK
    coef = []
    for word in range(16):
        value = registers.get(REG_COEF + word, 0)
        coef += [int(signed((value >> (8 * byte)) & 0xFF, 8)) for byte in range(4)]
    bands = []
    for index in range(4):
        def field_value(offset, mask=WORD_MASK, default=0):
            return registers.get(band_address(index, offset), default) & mask
        bands.append(BandConfig(
            channel=field_value(BAND_CHANNEL, 0x7, index),
            threshold=field_value(BAND_THRESHOLD, 0x1FFFF),
            dop_base=field_value(BAND_DOP_BASE),
            dop_step=field_value(BAND_DOP_STEP),
            code_step=field_value(BAND_CODE_STEP),
            code_init=field_value(BAND_CODE_INIT, 0x0FFFFFFF, RESET_CODE_INIT),
            code_phase=field_value(BAND_CODE_PHASE),
            shift=field_value(BAND_SHIFT, 0xF),
        ))
    return ChipConfig(
        n_coh=registers.get(REG_N_COH, 1000) & 0x3FFF,
        n_sum=(registers.get(REG_N_SUM, 1) & 0xFFFF) or 1,
        start_block=registers.get(REG_START_BLOCK, 0),
        slip=registers.get(REG_SLIP, 0) & 0xF,
        coef=coef,
        bands=bands,
        ctrl=registers.get(REG_CTRL, 0) & 0x7,
    )


# host link

def crc16(nibbles, crc=0xFFFF):
    for nibble in nibbles:
        crc ^= (nibble & 0xF) << 12
        for _ in range(4):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def nibbles_of(value, count):
    return [(value >> (4 * (count - 1 - index))) & 0xF for index in range(count)]


def packet(opcode, address, length, payload=()):
    body = [opcode & 0xF] + nibbles_of(address, 4) + nibbles_of(length, 4)
    for word in payload:
        body += nibbles_of(word, 8)
    return list(START_CODE) + body + nibbles_of(crc16(body), 4)


def parse_packet(nibbles):
    """Decode one packet; raises ValueError on a bad start code, size or CRC."""
    nibbles = list(nibbles)
    if tuple(nibbles[:2]) != START_CODE:
        raise ValueError("no start code")
    body = nibbles[2:11]
    if len(body) < 9:
        raise ValueError("short header")
    opcode = body[0]
    address = int("".join(f"{n:x}" for n in body[1:5]), 16)
    length = int("".join(f"{n:x}" for n in body[5:9]), 16)
    payload_words = length if opcode in (OP_WRITE, OP_READ_DATA, OP_MAP_DATA) else 0
    end = 11 + 8 * payload_words
    if len(nibbles) < end + 4:
        raise ValueError("short packet")
    body = nibbles[2:end]
    received = int("".join(f"{n:x}" for n in nibbles[end:end + 4]), 16)
    if received != crc16(body):
        raise ValueError("bad CRC")
    payload = [int("".join(f"{n:x}" for n in nibbles[11 + 8 * w:19 + 8 * w]), 16) for w in range(payload_words)]
    return {"opcode": opcode, "address": address, "length": length, "payload": payload, "size": end + 4}


def write_request(address, values):
    return packet(OP_WRITE, address, len(values), values)


def read_request(address, count):
    return packet(OP_READ, address, count)


def map_request(band):
    return packet(OP_MAP_READ, band, 0)


def map_status(unread, overrun, map_count):
    return (int(unread) << 31) | (int(overrun) << 30) | (map_count & 0xFFFF)


def map_response(band, status, cells):
    words = [status] + map_cells(cells)
    return packet(OP_MAP_DATA, band, len(words), words)


# link timing and host reset, in nanoseconds from the rising host_rx_clk edge that takes a
# request's last nibble at the pins

HOST_PERIOD_NS = 40.0
CORE_PERIOD_NS = 9.708


def next_edge(time, period):
    return (math.floor(time / period) + 1) * period


def core_take_window(host_period=HOST_PERIOD_NS, core_period=CORE_PERIOD_NS):
    """Earliest and latest time at which the request decoder takes the last nibble."""
    return 4 * host_period + 2 * core_period, 4 * host_period + 4 * core_period


def response_begin_cycles(words):
    """Core cycles from the take to the generator beginning the response to a register request."""
    return 6 * words + 4


def response_latency(words=1, host_period=HOST_PERIOD_NS, core_period=CORE_PERIOD_NS):
    """Least and most host cycles to the host taking the response's first nibble, on an idle link."""
    take_first, take_last = core_take_window(host_period, core_period)
    push_cycles = response_begin_cycles(words) + 1
    first = next_edge(take_first + push_cycles * core_period, host_period)
    last = next_edge(take_last + push_cycles * core_period, host_period) + host_period
    return first / host_period + 2.5, last / host_period + 2.5


def host_reset_outcome(words, assert_ns, release_ns, host_period=HOST_PERIOD_NS, core_period=CORE_PERIOD_NS):
    """What the host sees of a register request's response when host_rst_n is asserted at assert_ns
    and released at release_ns, on an idle link.

    "lost": the request was still in the receiver or the request FIFO.
    "dropped": the response never leaves.
    "after": the response leaves whole after the release.
    "cut": the response was already on host_tx_data.
    None: the outcome depends on the synchronizers' phase.
    """
    take_first, take_last = core_take_window(host_period, core_period)
    latency_first, latency_last = response_latency(words, host_period, core_period)
    flush_start = (assert_ns + core_period, assert_ns + 3 * core_period)
    flush_end = (release_ns + core_period, release_ns + 3 * core_period)
    begin = (take_first + response_begin_cycles(words) * core_period,
             take_last + response_begin_cycles(words) * core_period)

    if assert_ns >= latency_last * host_period:
        return "cut"
    if assert_ns >= latency_first * host_period:
        return None
    if take_first >= flush_start[1]:
        return "lost"
    if take_last >= flush_start[0]:
        return None
    if begin[1] < flush_end[0]:
        return "dropped"
    if begin[0] > flush_end[1]:
        return "after"
    return None
