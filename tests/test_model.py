import filecmp
import random
import sys
from dataclasses import replace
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


# REVISIONS AGAINST THE TRUE CHANNEL

def measured_revision(channel, lags, seeds, revision, beats=HEADER):
    """As measured(), for a revision and a group of the given number of beats."""
    totals = {lag: 0j for lag in lags}
    kept = []
    for seed in seeds:
        rng = random.Random(seed)
        lead, frames = transmit(rng, 64, [SETTINGS], 1)
        samples = receive(lead, frames, [channel], GAIN, 0.0, rng)
        group = DecisionGroup.from_beats(decisions(lead, 64, 0, rng), beats)
        stream = lead[-ce_model.DECISIONS:] + frames[0][:HEADER]
        result = process_frame(samples[:HEADER], group, SETTINGS, [], revision=revision)
        kept.append([lag for lag, _, _ in result.tail_set])
        for lag in lags:
            value = complex(*result.response[lag]) / (64 * GAIN * response_gain(stream, lag))
            totals[lag] += value / len(seeds)
    return totals, kept


@pytest.mark.parametrize("revision,beats", [("base", 420), ("eco1", 420), ("eco2", 420), ("eco2", 419)])
def test_revision_reads_true_taps(revision, beats):
    # With 419 beats the ECO 2 frame is bypassed: it measures the header with nothing subtracted,
    # as iteration 1 does, and still reads the true taps.
    channel = [(0, tap(1.0, 0)), (300, tap(0.3, -70)), (600, tap(0.5, 40))]
    taps, _ = measured_revision(channel, [0, 300, 600], SEEDS, revision, beats)
    for lag, true in channel:
        assert abs(taps[lag].real - true.real) < TOLERANCE, (lag, taps[lag], true)
        assert abs(taps[lag].imag - true.imag) < TOLERANCE, (lag, taps[lag], true)


def test_eco1_keeps_true_paths_and_drops_weak_lags():
    # A frame measured on PN alone (no decisions), with a floor of 0x60. The echo at lag 60 (0.055,
    # below 1/16) reads about 0.055 x 360 / 420 of the main path, above the floor. The base set fills
    # with it and with cross-talk, while ECO 1 keeps the main path, the echo at 150 and the PN sidelobe.
    channel = [(0, tap(1.0, 0)), (60, tap(0.055, 0)), (150, tap(0.3, -70))]
    settings = replace(SETTINGS, tap_floor=0x60)
    for seed in range(4):
        header, _, _ = one_frame(channel, seed)
        base = process_frame(header, DecisionGroup(), settings, [], revision="base")
        eco1 = process_frame(header, DecisionGroup(), settings, [], revision="eco1")
        base_lags = [lag for lag, _, _ in base.tail_set]
        assert [lag for lag, _, _ in eco1.tail_set] == [0, 150, 255]
        assert len(base_lags) == ce_model.SLOTS and 60 in base_lags
        expected = 0.055 * 360 / 420 * magnitude(eco1.response[0])
        assert abs(magnitude(eco1.response[60]) - expected) < 0.3 * expected


# ECO 1 TAP RULE

def test_rule_exactly_one_sixteenth_not_kept():
    mags = [0] * LAGS
    mags[5] = 200      # 16 x 200 = 3200 = S, not kept
    mags[6] = 201      # 3216 > S, kept
    mags[7] = 150      # at most S / 16, not kept
    assert threshold(mags, 100, 3200) == ([6], 201)


def test_rule_is_exact_for_s_not_a_multiple_of_sixteen():
    # S = 3215: floor(S / 16) = 200 is not kept, 201 is. Rounding S / 16 to 201 would drop lag 6.
    mags = [0] * LAGS
    mags[5] = 200
    mags[6] = 201
    assert threshold(mags, 100, 3215) == ([6], 201)
    # S = 3208 rounds to 201 too, while 16 x 201 = 3216 > 3208
    assert threshold(mags, 100, 3208) == ([6], 201)


def test_rule_zero_previous_is_floor_alone():
    mags = [0] * LAGS
    for lag in range(0, LAGS, 7):
        mags[lag] = (lag * 37) % 900
    assert threshold(mags, 100, 0) == threshold(mags, 100)


def test_rule_drops_below_one_sixteenth_while_filling():
    # S = 16,000, so S / 16 = 1000. The 900s above the floor of 500 take no free slot.
    mags = [0] * LAGS
    for lag in range(1, 41):
        mags[lag] = 1500 if lag % 2 else 900
    mags[300] = 1000
    assert threshold(mags, 500, 16000) == (list(range(1, 41, 2)), 1500)
    kept_floor, _ = threshold(mags, 500)
    assert any(lag % 2 == 0 for lag in kept_floor) and 300 in kept_floor


def test_rule_while_full_follows_from_kept_set_rule():
    # Every entry of a full set exceeds S / 16, so a lag of 16 m <= S could never replace one.
    # Applying the rule only while the set fills gives the same sets, and no test can tell the two apart.
    rng = random.Random(11)
    for _ in range(200):
        mags = [int(rng.expovariate(1 / 300)) for _ in range(LAGS)]
        previous = rng.randrange(0, 16 * 1200)
        floor = rng.randrange(0, 400)
        assert threshold(mags, floor, previous) == rule_while_filling_only(mags, floor, previous)


def test_rule_strongest_over_all_lags():
    # No lag passes the rule, yet the strongest magnitude is reported.
    mags = [0] * LAGS
    mags[10] = 300
    mags[700] = 420
    assert threshold(mags, 100, 16 * 420) == ([], 420)
    assert threshold(mags, 500, 0) == ([], 420)


def test_rule_wide_magnitudes():
    # 16 m exceeds 16 bits above 4095. A 16-bit product would read 16 x 4200 as 1664 and drop lag 0.
    mags = [0] * LAGS
    mags[0] = 4200
    mags[1] = 262
    mags[2] = 263
    assert threshold(mags, 100, 4200) == ([0, 2], 4200)
    mags[0] = 65534
    assert threshold(mags, 100, 65534) == ([0], 65534)


class Recorder:
    """Records the previous strongest that each threshold call is given."""

    def __init__(self, monkeypatch):
        self.calls = []
        original = ce_model.threshold

        def recording(magnitudes, floor, previous=0):
            result = original(magnitudes, floor, previous)
            self.calls.append((previous, result[1]))
            return result

        monkeypatch.setattr(ce_model, "threshold", recording)


def test_previous_of_iteration_one_is_previous_frame_iteration_two(monkeypatch):
    recorder = Recorder(monkeypatch)
    _, _, _, results = gen_cases.build(gen_cases.ECO1_CASES["tap_rule"], "eco1")
    previous = [call[0] for call in recorder.calls]
    strongest = [call[1] for call in recorder.calls]
    assert previous[0] == 0
    assert previous[1:] == strongest[:-1]
    for frame, result in enumerate(results):
        assert [step.strongest for step in result.iterations] == strongest[2 * frame:2 * frame + 2]


def test_restart_clears_previous_strongest(monkeypatch):
    recorder = Recorder(monkeypatch)
    estimator = ce_model.Estimator("eco1")
    header, group, _ = one_frame([(0, tap(1.0, 0)), (120, tap(0.3, 20))], 5)
    estimator.frame(header, group, SETTINGS)
    assert estimator.strongest > 0
    estimator.restart()
    estimator.frame(header, group, SETTINGS)
    assert recorder.calls[2][0] == 0
    assert recorder.calls[3][0] == recorder.calls[2][1]


@pytest.mark.parametrize("revision", ["eco1", "eco2"])
def test_previous_strongest_after_no_kept_taps(revision, monkeypatch):
    # Frame 0 of none_kept keeps nothing, yet frame 1 has a tail set: its iteration 1 takes S from
    # frame 0's iteration 2, and in ECO 2 its bypass sets STARVED.
    recorder = Recorder(monkeypatch)
    _, _, _, results = gen_cases.build(gen_cases.ECO1_CASES["none_kept"], revision)
    assert [step.kept for step in results[0].iterations] == [0, 0]
    assert recorder.calls[2][0] == results[0].iterations[1].strongest > 0
    assert results[1].iterations[0].kept == 3
    assert results[1].starved == (revision == "eco2")


def test_base_revision_ignores_previous(monkeypatch):
    recorder = Recorder(monkeypatch)
    gen_cases.build(gen_cases.CASES["workload"], "base")
    assert {previous for previous, _ in recorder.calls} == {0}


# ECO 2 BYPASS

def starved_group(beats, seed=7):
    _, group_beats = random_beats(seed)
    return DecisionGroup.from_beats(group_beats, beats)


@pytest.mark.parametrize("beats,bypass", [(420, False), (419, True), (0, True)])
def test_bypass_below_840(beats, bypass):
    header, _, _ = one_frame([(0, tap(1.0, 0)), (600, tap(0.5, 40))], 3)
    tail_set = [(600, 1200, 900), (0, 2500, 0)]
    result = process_frame(header, starved_group(beats), SETTINGS, tail_set, revision="eco2")
    assert result.dec_count == 2 * beats
    assert result.bypass == bypass
    assert result.starved == bypass
    assert not process_frame(header, starved_group(beats), SETTINGS, tail_set, revision="eco1").bypass


def test_bypass_skips_subtraction_and_add_back_in_both_iterations():
    header, _, _ = one_frame([(0, tap(1.0, 0)), (600, tap(0.5, 40))], 3)
    group = starved_group(419)
    tail_set = [(0, 2500, 0), (600, 1200, 900)]
    result = process_frame(header, group, SETTINGS, tail_set, revision="eco2")
    # Every iteration equals one with an empty tail set, under the previous strongest it was given.
    known = ce_model.known_sequence(group, SETTINGS)
    energy = ce_model.decision_energy(*known)
    first = ce_model.iterate(header, group, known, energy, [], SETTINGS, previous=0)
    second = ce_model.iterate(header, group, known, energy, [], SETTINGS, previous=first.strongest)
    assert result.iterations[0] == first
    assert result.iterations[1] == second
    normal = process_frame(header, group, SETTINGS, tail_set, revision="eco1")
    assert normal.iterations[0].response != first.response


def test_first_frame_bypassed_without_starved():
    header, _, _ = one_frame([(0, tap(1.0, 0))], 3)
    estimator = ce_model.Estimator("eco2")
    first = estimator.frame(header, DecisionGroup(), SETTINGS)
    assert first.bypass and not first.starved
    second = estimator.frame(header, DecisionGroup(), SETTINGS)
    assert second.bypass and second.starved
    estimator.restart()
    assert not estimator.frame(header, DecisionGroup(), SETTINGS).starved


def test_frame_after_bypass_subtracts_its_kept_taps():
    _, _, _, results = gen_cases.build(gen_cases.ECO2_CASES["bypass"], "eco2")
    assert [result.dec_count for result in results] == [0, 840, 838, 840]
    assert [result.bypass for result in results] == [True, False, True, False]
    assert [result.starved for result in results] == [False, False, True, False]
    # Frame 3 from frame 2's kept taps, as the model's own step would do it
    case = gen_cases.ECO2_CASES["bypass"]
    samples, beats, _, _ = gen_cases.build(case, "eco2")
    header = gen_cases.headers(samples)[3]
    group = DecisionGroup.from_beats(beats[2], HEADER)
    again = process_frame(header, group, SETTINGS, results[2].tail_set, revision="eco2",
                          previous=results[2].iterations[1].strongest)
    assert again.response == results[3].response
    assert results[2].tail_set


# DIRECTED CASES

def case_outputs(name, revision):
    case = gen_cases.revision_cases(revision)[name]
    results = gen_cases.build(case, revision)[3]
    return [(r.response, r.dec_count, [(s.kept, s.strongest) for s in r.iterations], r.bypass, r.starved)
            for r in results]


TRUE_OUTPUTS = {}


def true_outputs(name, revision):
    """Outputs of the unchanged model, computed once per session."""
    if (name, revision) not in TRUE_OUTPUTS:
        TRUE_OUTPUTS[name, revision] = case_outputs(name, revision)
    return TRUE_OUTPUTS[name, revision]


def test_tap_rule_case_holds_its_edges():
    case = gen_cases.ECO1_CASES["tap_rule"]
    _, _, _, results = gen_cases.build(case, "eco1")
    floor = case.settings.tap_floor
    first, second = results[0].iterations
    # Frame 0, iteration 2: the echo at lag 30 is exactly S / 16 while the set is not full.
    assert first.strongest == 4256 and 16 * magnitude(second.response[30]) == first.strongest
    assert magnitude(second.response[30]) > floor and second.kept < ce_model.SLOTS
    assert 30 in [lag for lag, _, _ in first.tail_set] and 30 not in [lag for lag, _, _ in second.tail_set]
    # The main path lies between 4096 and 4096 + S / 16.
    assert 4096 < magnitude(first.response[0]) <= 4096 + first.strongest // 16
    # Frame 1 (C = 840, faded) has iterations of different strongest magnitudes, and frame 2 (C = 0)
    # has lags between those two sixteenths, which iteration 1 keeps only under the second.
    low, high = (results[1].iterations[1].strongest, results[1].iterations[0].strongest)
    probe = [magnitude(value) for value in results[2].iterations[0].response]
    assert sum(low < 16 * m <= high for m in probe) > ce_model.SLOTS - results[2].iterations[0].kept
    # Frame 2, iteration 2: the echo at lag 30 is floor(S / 16) + 1, with S / 16 above the half.
    strongest = results[2].iterations[0].strongest
    assert strongest % 16 >= 8 and magnitude(results[2].iterations[1].response[30]) == strongest // 16 + 1
    assert 30 in [lag for lag, _, _ in results[2].iterations[1].tail_set]
    # Frame 3 fades so deep that its strongest tap is not a candidate in iteration 1.
    assert 16 * results[3].iterations[0].strongest <= results[2].iterations[1].strongest
    assert results[3].iterations[0].kept == 0 and results[3].iterations[0].strongest > floor


# WRONG RULES
# Each stands for a plausible fault of the threshold stage, and the directed cases must tell it apart.
ce_model_threshold = ce_model.threshold


def tie_or_above(magnitudes, floor, previous=0):
    # 16 m >= S
    return ce_model_threshold(magnitudes, floor, previous - 1 if previous else 0)


def rounded(magnitudes, floor, previous=0):
    # m > rnd(S, 4)
    limit = 16 * ((previous + 8) >> 4)
    return ce_model_threshold(magnitudes, floor, limit)


def wrapped(magnitudes, floor, previous=0):
    # 16 m kept to 16 bits
    keep = [m if (16 * m) & 0xFFFF > previous else 0 for m in magnitudes]
    kept, _ = ce_model_threshold(keep, floor, 0)
    return kept, max(magnitudes)


def rule_when_full_only(magnitudes, floor, previous=0):
    slots = []
    for lag, mag in enumerate(magnitudes):
        if mag <= floor or (len(slots) == ce_model.SLOTS and 16 * mag <= previous):
            continue
        if len(slots) < ce_model.SLOTS:
            slots.append((lag, mag))
            continue
        weakest = min(range(ce_model.SLOTS), key=lambda slot: (slots[slot][1], slot))
        if mag > slots[weakest][1]:
            slots[weakest] = (lag, mag)
    return sorted(lag for lag, _ in slots), max(magnitudes)


def rule_while_filling_only(magnitudes, floor, previous=0):
    slots = []
    for lag, mag in enumerate(magnitudes):
        if mag <= floor or (len(slots) < ce_model.SLOTS and 16 * mag <= previous):
            continue
        if len(slots) < ce_model.SLOTS:
            slots.append((lag, mag))
            continue
        weakest = min(range(ce_model.SLOTS), key=lambda slot: (slots[slot][1], slot))
        if mag > slots[weakest][1]:
            slots[weakest] = (lag, mag)
    return sorted(lag for lag, _ in slots), max(magnitudes)


def running_strongest(magnitudes, floor, previous=0):
    # S taken as the strongest so far in the same iteration
    keep = []
    running = 0
    for mag in magnitudes:
        running = max(running, mag)
        keep.append(mag if 16 * mag > running else 0)
    kept, _ = ce_model_threshold(keep, floor, 0)
    return kept, max(magnitudes)


def candidates_strongest(magnitudes, floor, previous=0):
    # Strongest taken over candidates only
    kept, _ = ce_model_threshold(magnitudes, floor, previous)
    passing = [m for m in magnitudes if m > floor and 16 * m > previous]
    return kept, max(passing, default=0)


THRESHOLD_MUTANTS = {
    "tie_kept": tie_or_above,
    "rounded": rounded,
    "wrapped": wrapped,
    "when_full_only": rule_when_full_only,
    "running_strongest": running_strongest,
    "candidates_strongest": candidates_strongest,
}


@pytest.mark.parametrize("mutant", sorted(THRESHOLD_MUTANTS))
def test_directed_cases_fail_a_wrong_tap_rule(mutant, monkeypatch):
    # Each wrong rule changes the expected files of at least one ECO 1 case.
    names = list(gen_cases.ECO1_CASES)
    true = {name: true_outputs(name, "eco1") for name in names}
    monkeypatch.setattr(ce_model, "threshold", THRESHOLD_MUTANTS[mutant])
    assert any(case_outputs(name, "eco1") != true[name] for name in names)


def previous_from_iteration_one(self, header, group, settings, add_back=True):
    result = ce_model.process_frame(header, group, settings, self.tail_set, add_back, revision=self.revision,
                                    previous=self.strongest, first=self.first)
    self.tail_set = result.tail_set
    self.strongest = result.iterations[0].strongest
    self.first = False
    return result


def stale_after_restart(self):
    self.tail_set = []
    self.first = True
    if not hasattr(self, "strongest"):
        self.strongest = 0


def test_directed_cases_fail_wrong_previous(monkeypatch):
    true = true_outputs("tap_rule", "eco1")
    monkeypatch.setattr(ce_model.Estimator, "frame", previous_from_iteration_one)
    assert case_outputs("tap_rule", "eco1") != true


def test_late_case_fails_stale_strongest(monkeypatch):
    true = true_outputs("late_restart", "eco1")
    monkeypatch.setattr(ce_model.Estimator, "restart", stale_after_restart)
    stale = case_outputs("late_restart", "eco1")
    # Only iteration 1 of the frame after the abandoned one differs, and the bench reads it mid-frame.
    assert stale[2][2][0] != true[2][2][0]


ce_model_frame = ce_model.Estimator.frame


def restart_after_no_kept_taps(self, header, group, settings, add_back=True):
    # A tail set of no entries taken as no tail set
    if not self.tail_set:
        self.strongest = 0
        self.first = True
    return ce_model_frame(self, header, group, settings, add_back)


@pytest.mark.parametrize("revision", ["eco1", "eco2"])
def test_none_kept_case_fails_restart_after_no_kept_taps(revision, monkeypatch):
    true = true_outputs("none_kept", revision)
    monkeypatch.setattr(ce_model.Estimator, "frame", restart_after_no_kept_taps)
    wrong = case_outputs("none_kept", revision)
    # Iteration 1 of frame 1 keeps 32 taps under S = 0, which the bench reads between the iterations,
    # and in ECO 2 the frame no longer sets STARVED.
    assert wrong[1][2][0] != true[1][2][0]
    assert wrong[1][4] != true[1][4] or revision == "eco1"


def bypass_variant(kind):
    original = ce_model.iterate

    def iterate(header, group, known, energy, tail_set, settings, add_back=True, previous=0, subtract=True):
        bypass = not subtract
        if kind == "none":
            return original(header, group, known, energy, tail_set, settings, add_back, previous, True)
        if kind == "add_back_kept" and bypass:
            step = original(header, group, known, energy, [], settings, add_back, previous, True)
            clean_i, clean_q = ce_model.clean(header, group, [])
            acc = ce_model.correlate(clean_i, clean_q, *known)
            response = ce_model.scale(*acc, energy, tail_set, settings, True)
            mags = [magnitude(value) for value in response]
            kept, strongest = ce_model.threshold(mags, settings.tap_floor, previous)
            return ce_model.Iteration(response, [(lag,) + response[lag] for lag in kept], strongest)
        if kind == "subtraction_kept" and bypass:
            return original(header, group, known, energy, tail_set, settings, False, previous, True)
        return original(header, group, known, energy, tail_set, settings, add_back, previous, subtract)

    return iterate


@pytest.mark.parametrize("kind", ["none", "add_back_kept", "subtraction_kept"])
def test_bypass_case_fails_a_wrong_bypass(kind, monkeypatch):
    true = true_outputs("bypass", "eco2")
    monkeypatch.setattr(ce_model, "iterate", bypass_variant(kind))
    # With the subtraction kept and the add-back skipped, only iteration 1's KEPT and STRONGEST differ,
    # which the bench reads between the iterations.
    assert case_outputs("bypass", "eco2")[2] != true[2]


def test_bypass_case_fails_bypass_at_838_missed(monkeypatch):
    # A count of 838 taken as enough decisions
    true = true_outputs("bypass", "eco2")
    original = ce_model.process_frame

    def at_838(header, group, settings, tail_set, *args, **kwargs):
        if group.count == 838:
            kwargs["revision"] = "eco1"
        return original(header, group, settings, tail_set, *args, **kwargs)

    monkeypatch.setattr(ce_model, "process_frame", at_838)
    wrong = case_outputs("bypass", "eco2")
    assert wrong[2][0] != true[2][0] and not wrong[2][3]


def test_bypass_case_fails_empty_set_after_bypass(monkeypatch):
    true = true_outputs("bypass", "eco2")
    original = ce_model.Estimator.frame

    def forget(self, header, group, settings, add_back=True):
        result = original(self, header, group, settings, add_back)
        if result.bypass:
            self.tail_set = []
        return result

    monkeypatch.setattr(ce_model.Estimator, "frame", forget)
    assert case_outputs("bypass", "eco2")[3][0] != true[3][0]


@pytest.mark.parametrize("revision", ["eco1", "eco2"])
def test_committed_revision_cases_are_current(revision, tmp_path):
    committed = REPOSITORY / "tests" / "cases"
    for name, case in gen_cases.revision_cases(revision).items():
        folder = gen_cases.case_folder(tmp_path, revision, name)
        gen_cases.write_case(folder, case, *gen_cases.build(case, revision), revision)
        files = sorted(path.name for path in folder.iterdir())
        expected = gen_cases.case_folder(committed, revision, name)
        assert sorted(path.name for path in expected.iterdir()) == files, name
        match, mismatch, errors = filecmp.cmpfiles(folder, expected, files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
