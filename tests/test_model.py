import filecmp
import random
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import ce_model  # noqa: E402
import gen_cases  # noqa: E402
from ce_model import (HEADER, LAGS, DecisionGroup, Settings, decode, encode, magnitude,  # noqa: E402
                      pair_location, pn_header_bits, pn_sequence, process_frame, threshold)
from channel import decisions, receive, tap, transmit  # noqa: E402

SETTINGS = Settings()
GAIN = 40.0


# HELPERS

def one_frame(channel, seed):
    """Header of one frame after a known body, with every decision on that body correct."""
    rng = random.Random(seed)
    lead, frames = transmit(rng, 64, [SETTINGS], 1)
    samples = receive(lead, frames, [channel], GAIN, 0.0, rng)
    group = DecisionGroup.from_beats(decisions(lead, 64, 0, rng), HEADER)
    stream = lead[-ce_model.DECISIONS:] + frames[0][:HEADER]
    return samples[:HEADER], group, stream


def response_gain(stream, lag):
    """Response per true tap (64 x gain): window power times G / (4 x 2^S)."""
    power = sum(abs(stream[ce_model.DECISIONS + n - lag]) ** 2 for n in range(HEADER))
    return power * SETTINGS.rsp_gain / (4 * 2 ** SETTINGS.rsp_shift)


def measured(channel, lags, seeds, add_back=True):
    """Mean over frames of the second iteration's taps, divided by the window gain, in true-tap units."""
    totals = {lag: 0j for lag in lags}
    for seed in seeds:
        header, group, stream = one_frame(channel, seed)
        response = process_frame(header, group, SETTINGS, [], add_back).response
        for lag in lags:
            value = complex(*response[lag]) / (64 * GAIN * response_gain(stream, lag))
            totals[lag] += value / len(seeds)
    return totals


# ADD-BACK

# Cross-talk of the unsubtracted PN part of the 1.0 main path over 420 symbols is about
# 1/sqrt(420) = 0.05 rms per tap (0.035 per part). Eight frames bring it to 0.013, and
# tap and sample rounding add under 0.002, so 0.05 per part is over three deviations.
TOLERANCE = 0.05
SEEDS = range(8)


@pytest.mark.parametrize("echo_lag", [600, 300])
def test_second_iteration_reads_true_taps(echo_lag):
    channel = [(0, tap(1.0, 0)), (echo_lag, tap(0.5, 40))]
    taps = measured(channel, [0, echo_lag], SEEDS)
    for lag, true in channel:
        assert abs(taps[lag].real - true.real) < TOLERANCE, (lag, taps[lag], true)
        assert abs(taps[lag].imag - true.imag) < TOLERANCE, (lag, taps[lag], true)


def test_second_iteration_collapses_without_add_back_at_600():
    # The echo is wholly subtracted, so only rounding and cross-talk differences remain.
    channel = [(0, tap(1.0, 0)), (600, tap(0.5, 40))]
    taps = measured(channel, [600], SEEDS, add_back=False)
    assert abs(taps[600]) < 0.1


def test_second_iteration_collapses_without_add_back_at_300():
    # Only the 120 PN chips of the window still measure the echo: 6000 of 18,600 units of
    # power, so the tap reads about 0.16 instead of 0.5.
    channel = [(0, tap(1.0, 0)), (300, tap(0.5, 40))]
    taps = measured(channel, [300], SEEDS, add_back=False)
    assert abs(taps[300]) < 0.25


# POWER MATCH

def test_equal_echoes_below_and_above_420_match():
    # Window power at lag 300 (300 x 42 + 120 x 50) over lag 600 (420 x 42) is 1.054.
    # Cross-talk between the paths adds about 3% rms, so 12% holds with margin.
    _, _, _, results = gen_cases.build(gen_cases.CASES["power_match"])
    for result in results[1:]:
        low = magnitude(result.response[300])
        high = magnitude(result.response[600])
        assert abs(low / high - 1) < 0.12, (low, high)


def test_pn_lag_gain_follows_pn_power():
    # A lag measured on PN alone (lag 0) reads 2A^2/P = 50/42 = 1.19 times one measured on
    # decisions alone (lag 600), so the PN amplitude register sets the gain at short lags.
    # Cross-talk of 0.8 paths on each other averages to under 2% over four frames.
    channel = [(0, tap(0.8, 30)), (600, tap(0.8, 30))]
    high = low = 0
    for seed in range(4):
        header, group, _ = one_frame(channel, 100 + seed)
        response = process_frame(header, group, SETTINGS, []).response
        high += magnitude(response[0])
        low += magnitude(response[600])
    assert abs(high / low - 50 / 42) < 0.04


# PN GENERATOR

def test_pn_period_with_reset_values():
    bits = pn_sequence(0xB8, 0x01) * 2
    period = next(p for p in range(1, 256) if bits[p:p + 255] == bits[:255])
    assert period == 255
    assert sum(bits[:255]) == 128


def test_pn_first_chips_from_initial_state():
    # With state 0x01 the output is s[7]: seven zeros, then the loaded one
    assert pn_sequence(0xB8, 0x01)[:8] == [0, 0, 0, 0, 0, 0, 0, 1]


def test_pn_header_cyclic_extension():
    sequence = pn_sequence(0xB8, 0x01)
    chips = pn_header_bits(0xB8, 0x01)
    assert chips[:82] == sequence[173:]
    assert chips[82:337] == sequence
    assert chips[337:] == sequence[:83]


def test_pn_chip_levels():
    chips = ce_model.pn_chips(0xB8, 0x01, 5)
    bits = pn_header_bits(0xB8, 0x01)
    assert all(chip == ((-5, -5) if bit else (5, 5)) for chip, bit in zip(chips, bits))


# DECISION PAIRS

def test_pair_layout():
    locations = [pair_location(p) for p in range(ce_model.PAIRS)]
    assert len(set(locations)) == ce_model.PAIRS
    for s in range(ce_model.PAIRS - 2):
        assert locations[s][0] != locations[s + 2][0]
    for bank in (0, 1):
        addresses = [address for b, address in locations if b == bank]
        assert len(addresses) <= 420
        assert max(addresses) < 420


def random_beats(seed):
    rng = random.Random(seed)
    levels = (-7, -5, -3, -1, 1, 3, 5, 7)
    codes = [encode(rng.choice(levels), rng.choice(levels)) for _ in range(ce_model.DECISIONS)]
    return codes, [(codes[2 * b], codes[2 * b + 1]) for b in range(HEADER)]


@pytest.mark.parametrize("beats", [0, 1, 2, 400, 410, 419, 420])
def test_decisions_at_or_above_count_read_zero(beats):
    codes, group_beats = random_beats(beats)
    group = DecisionGroup.from_beats(group_beats, beats)
    count = 2 * beats
    assert group.count == count
    for i in range(ce_model.DECISIONS + 4):
        expected = codes[i] if i < count else 0
        assert group.decision(i) == expected, i


@pytest.mark.parametrize("beats", [1, 400, 410, 420])
def test_last_decision_comes_from_pair_before(beats):
    codes, group_beats = random_beats(beats)
    group = DecisionGroup.from_beats(group_beats, beats)
    count = 2 * beats
    bank, address = pair_location(count - 1)
    assert address not in group.banks[bank]
    before_bank, before_address = pair_location(count - 2)
    assert (before_bank, before_address) == (bank, address - 1)
    assert group.banks[bank][address - 1][1] == codes[count - 1]
    assert group.decision(count - 1) == codes[count - 1]


@pytest.mark.parametrize("beats", [0, 400, 410, 420])
def test_four_decisions_for_every_start(beats):
    codes, group_beats = random_beats(beats)
    group = DecisionGroup.from_beats(group_beats, beats)
    padded = codes[:2 * beats] + [0] * 1300
    for s in range(1, 1257):
        assert list(group.four(s)) == padded[s:s + 4], s


def test_decision_energy_counts_decisions_in_window():
    # QPSK decisions of power 2 with C = 800: the window of lag l holds l - 40 written
    # decisions, up to 420.
    group = DecisionGroup.from_beats([(encode(1, -1), encode(-1, 1))] * HEADER, 400)
    energy = ce_model.decision_energy(*ce_model.known_sequence(group, SETTINGS))
    assert energy == [2 * max(0, min(lag - 40, HEADER)) for lag in range(LAGS)]


def test_decode_levels():
    assert decode(encode(-7, 7)) == (-7, 7)
    assert decode(0x8F) == (-8, -1)


# THRESHOLD

def test_threshold_keeps_strongest_with_tie_rule():
    mags = [0] * LAGS
    mags[3] = 1000
    mags[10] = mags[11] = 200
    mags[12] = 300
    for lag in range(13, 41):
        mags[lag] = 500
    mags[50] = 300     # lags 10 and 11 tie as weakest, and lag 10 holds the lower slot
    mags[60] = 200     # equal to the weakest, so not kept
    mags[65] = 100     # at the floor, not a candidate
    mags[70] = 250     # replaces lag 11
    mags[80] = 300     # replaces lag 70
    mags[90] = 400     # lags 50, 80 and 12 tie, and lag 50 holds the lowest slot
    mags[95] = 300     # equal to the weakest again
    mags[600] = 250    # below the weakest
    kept, strongest = threshold(mags, 100)
    assert kept == [3] + list(range(12, 41)) + [80, 90]
    assert strongest == 1000


def test_threshold_below_floor_keeps_nothing():
    mags = [0] * LAGS
    mags[700] = 100
    assert threshold(mags, 100) == ([], 100)


def test_threshold_few_candidates_all_kept():
    mags = [0] * LAGS
    for lag in (3, 200, 839):
        mags[lag] = 2000 + lag
    assert threshold(mags, 1024) == ([3, 200, 839], 2839)


# CASES

def test_first_frame_has_no_decisions_or_tail():
    _, _, _, results = gen_cases.build(gen_cases.CASES["odd_taps"])
    assert results[0].dec_count == 0
    assert results[0].iterations[0].response == results[0].iterations[1].response


def test_late_cases_read_pair_before_count(monkeypatch):
    reads = []
    original = DecisionGroup.read_pair

    def counting(group, p):
        if p == group.count - 1:
            reads.append(group.count)
        return original(group, p)

    monkeypatch.setattr(DecisionGroup, "read_pair", counting)
    gen_cases.build(gen_cases.CASES["late_eq"])
    gen_cases.build(gen_cases.CASES["odd_taps"])
    assert {800, 820, 840} <= set(reads)


def test_committed_cases_are_current(tmp_path):
    committed = REPOSITORY / "tests" / "cases"
    for name, case in gen_cases.CASES.items():
        gen_cases.write_case(tmp_path / name, case, *gen_cases.build(case))
        files = sorted(path.name for path in (tmp_path / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, committed / name, files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
