#!/usr/bin/env python3
# ============================================================================
# check_model.py : numeric checks of the router reference model
# ============================================================================

import cmath
import math
import random
import sys

import carrier_router_model as model
import make_cases

CHECKS = []


def check(name):
    def register(function):
        CHECKS.append((name, function))
        return function
    return register


# ----------------------------------------------------------------------------
# Rounding operators
# ----------------------------------------------------------------------------

@check("rnd rounds half up, sat and neg clamp")
def check_operators():
    cases = [
        (model.rnd(5, 2),          1),
        (model.rnd(6, 2),          2),
        (model.rnd(-6, 2),        -1),
        (model.rnd(-10, 2),       -2),
        (model.rnd(16383, 15),     0),
        (model.rnd(16384, 15),     1),
        (model.rnd(-16384, 15),    0),
        (model.rnd(-16385, 15),   -1),
        (model.sat(32768),     32767),
        (model.sat(-32769),   -32768),
        (model.neg((-32768, 32767)), (32767, -32767)),
    ]
    wrong = [index for index, (got, expected) in enumerate(cases) if got != expected]
    return not wrong, f"{len(cases)} values, wrong at {wrong}" if wrong else f"{len(cases)} values"


# ----------------------------------------------------------------------------
# Transforms against the exact DFT
# ----------------------------------------------------------------------------

TRANSFORM_TRIALS = 400

# Worst case per component: half an LSB at each of the three rounding points,
# carried through the rotation and the averaging of stage 2, plus the twiddle
# table's own error at full scale.
TRANSFORM_LIMIT_LSB = 2.5
TRANSFORM_RMS_LSB   = 1.0

# Rounding half up leaves a mean error of +1/8 LSB at each shift by 2, where
# truncation would leave -3/8.
TRANSFORM_BIAS_LSB  = 0.25


def random_frame(rng, amplitude):
    limit = int(32768 * amplitude)
    return [(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1))
            for _ in range(model.CHANNELS)]


def exact_dft(words, sign):
    result = []
    for m in range(model.CHANNELS):
        total = sum(complex(*word) * cmath.exp(sign * 2j * math.pi * p * m / model.CHANNELS)
                    for p, word in enumerate(words))
        result.append(total / model.CHANNELS)
    return result


def transform_error(function, sign):
    rng = random.Random(7)
    worst = 0.0
    error_sum = 0.0
    square_sum = 0.0
    count = 0
    for trial in range(TRANSFORM_TRIALS):
        amplitude = 1.0 if trial % 4 == 0 else 0.5
        words = random_frame(rng, amplitude)
        got = function(words)
        for value, expected in zip(got, exact_dft(words, sign)):
            for error in (value[0] - expected.real, value[1] - expected.imag):
                worst = max(worst, abs(error))
                error_sum += error
                square_sum += error * error
                count += 1
    mean = error_sum / count
    rms = math.sqrt(square_sum / count)
    ok = worst <= TRANSFORM_LIMIT_LSB and rms <= TRANSFORM_RMS_LSB and abs(mean) <= TRANSFORM_BIAS_LSB
    return ok, f"max {worst:.3f} LSB, mean {mean:+.3f} LSB, rms {rms:.3f} LSB over {TRANSFORM_TRIALS} frames"


@check("forward transform equals DFT/16")
def check_forward_transform():
    return transform_error(model.forward_transform, -1)


@check("inverse transform equals IDFT/16")
def check_inverse_transform():
    return transform_error(model.inverse_transform, +1)


# ----------------------------------------------------------------------------
# Tones through the whole chain
# ----------------------------------------------------------------------------

TONE_AMPLITUDE = 0.5
TONE_FRAMES    = 48
# First frame whose analysis and synthesis taps hold no start-up zeros
SETTLED_FRAME  = 32
GAIN_TOLERANCE = 0.01
SPREAD_LIMIT   = 0.01
PHASE_LIMIT    = 1.0


def expected_gain(coefficients):
    h = coefficients[:model.TAPS]
    g = coefficients[model.TAPS:]
    return sum(h) * sum(g) / (32768 * 32768 * 128)


def tone(channel, length, phase):
    return [(make_cases.quantize(TONE_AMPLITUDE * math.cos(2 * math.pi * channel * n / 16 + phase)),
             make_cases.quantize(TONE_AMPLITUDE * math.sin(2 * math.pi * channel * n / 16 + phase)))
            for n in range(length)]


def tone_phase(stream):
    return 0.3 + stream


def tone_run(sources, slot_map, sign_correction=True):
    length = model.FRAME_SAMPLES * TONE_FRAMES
    inputs = [[model.ZERO] * length for _ in range(model.STREAMS)]
    for stream, channel in sources.items():
        inputs[stream] = tone(channel, length, tone_phase(stream))
    return model.run(make_cases.coefficient_words(), inputs, {0: slot_map},
                     TONE_FRAMES, sign_correction=sign_correction)


def frame_amplitudes(samples, channel):
    amplitudes = []
    for frame in range(SETTLED_FRAME, TONE_FRAMES):
        total = 0
        for r in range(model.FRAME_SAMPLES):
            n = model.FRAME_SAMPLES * frame + r
            total += complex(*samples[n]) * cmath.exp(-2j * math.pi * channel * n / 16)
        amplitudes.append(total / (model.FRAME_SAMPLES * 32768 * TONE_AMPLITUDE))
    return amplitudes


def peak_bin(samples):
    settled = samples[model.FRAME_SAMPLES * SETTLED_FRAME:]
    length = len(settled)
    power = []
    for b in range(length):
        total = sum(complex(*word) * cmath.exp(-2j * math.pi * b * n / length)
                    for n, word in enumerate(settled))
        power.append(abs(total))
    return max(range(length), key=power.__getitem__), length


def single_move_map(source, target):
    # Every other output slot takes a slot of a silent input stream.
    silent = model.CHANNELS * ((source // 16 + 1) % model.STREAMS)
    slots = [silent] * model.SLOTS
    slots[target] = source
    return slots


def move(stream_in, channel_in, stream_out, channel_out, sign_correction=True):
    source = make_cases.slot(stream_in, channel_in)
    target = make_cases.slot(stream_out, channel_out)
    z = tone_run({stream_in: channel_in}, single_move_map(source, target), sign_correction)
    amplitudes = frame_amplitudes(z[stream_out], channel_out)
    mean = sum(amplitudes) / len(amplitudes)
    spread = max(abs(a - mean) for a in amplitudes) / expected_gain(make_cases.coefficient_words())
    steps = [abs(math.degrees(cmath.phase(b / a))) if abs(a) > 0 and abs(b) > 0 else 180.0
             for a, b in zip(amplitudes, amplitudes[1:])]

    # A carrier leaves with its input phase turned by pi m_in, from the
    # analysis filter's start at sample 8k - 120.
    reference = cmath.exp(1j * (tone_phase(stream_in) + math.pi * channel_in))
    phase_error = abs(math.degrees(cmath.phase(mean / reference))) if abs(mean) > 0 else 180.0

    others = [s for s in range(model.STREAMS) if s != stream_out
              and any(word != model.ZERO for word in z[s])]
    return z[stream_out], abs(mean), spread, max(steps), phase_error, others


def routed_tone(stream_in, channel_in, stream_out, channel_out):
    z, gain, _, _, _, others = move(stream_in, channel_in, stream_out, channel_out)
    found, length = peak_bin(z)
    expected = expected_gain(make_cases.coefficient_words())
    peak_ok = found == channel_out * length // 16
    gain_ok = abs(gain - expected) <= GAIN_TOLERANCE * expected and 0.5 <= gain <= 1.0
    ok = peak_ok and gain_ok and not others
    detail = (f"peak at channel {found * 16 / length:g}, gain {gain:.4f} "
              f"(expected {expected:.4f}), other streams active {others}")
    return ok, detail


def continuity(stream_in, channel_in, stream_out, channel_out, sign_correction):
    _, gain, spread, step, phase_error, _ = move(stream_in, channel_in, stream_out, channel_out,
                                                 sign_correction)
    expected = expected_gain(make_cases.coefficient_words())
    ok = (spread <= SPREAD_LIMIT and step <= PHASE_LIMIT and phase_error <= PHASE_LIMIT
          and abs(gain - expected) <= GAIN_TOLERANCE * expected)
    return ok, (f"frame amplitude spread {100 * spread:.3f}%, phase step {step:.3f} deg, "
                f"phase error {phase_error:.3f} deg, gain {gain:.4f}")


@check("odd to even move: stream 1 ch 3 to stream 2 ch 6")
def check_odd_to_even():
    return routed_tone(1, 3, 2, 6)


@check("even to odd move: stream 3 ch 10 to stream 0 ch 5")
def check_even_to_odd():
    return routed_tone(3, 10, 0, 5)


@check("phase continuous, odd to even")
def check_continuity_odd_to_even():
    return continuity(1, 3, 2, 6, True)


@check("phase continuous, even to odd")
def check_continuity_even_to_odd():
    return continuity(3, 10, 0, 5, True)


@check("sign correction off breaks odd moves")
def check_correction_needed():
    broken = [continuity(1, 3, 2, 6, False), continuity(3, 10, 0, 5, False)]
    ok = not any(result[0] for result in broken)
    return ok, "continuity fails without it: " + "; ".join(result[1] for result in broken)


@check("gain at every channel centre")
def check_channel_gain():
    expected = expected_gain(make_cases.coefficient_words())
    gains = []
    for group in range(4):
        sources = {s: 4 * group + s for s in range(model.STREAMS)}
        z = tone_run(sources, list(model.IDENTITY_MAP))
        for s, channel in sources.items():
            amplitudes = frame_amplitudes(z[s], channel)
            gains.append(abs(sum(amplitudes) / len(amplitudes)))
    ok = all(0.5 <= gain <= 1.0 and abs(gain - expected) <= GAIN_TOLERANCE * expected for gain in gains)
    return ok, f"gain {min(gains):.4f} to {max(gains):.4f} over 16 channels (expected {expected:.4f})"


# ----------------------------------------------------------------------------
# Saturation at full scale
# ----------------------------------------------------------------------------

@check("analysis filter saturates")
def check_analysis_saturation():
    h = [32767] * model.TAPS
    x = [(32767, -32768)] * model.TAPS
    u = model.analysis_filter(h, x, 15)
    return all(word == (32767, -32768) for word in u), f"u[0] = {u[0]}"


@check("butterflies saturate")
def check_butterfly_saturation():
    high = (32767, 32767)
    low = (-32768, -32768)
    cases = [
        (model.bfly4(high, low, high, low, False), ((0, 0), (0, 0), (32767, 32767), (0, 0))),
        (model.bfly4(high, low, high, low, True),  ((0, 0), (0, 0), (32767, 32767), (0, 0))),
        (model.bfly4(low, low, low, low, False),   ((-32768, -32768), (0, 0), (0, 0), (0, 0))),
        (model.bfly4((32767, 0), (0, 32767), (-32768, 0), (0, -32768), False),
         ((0, 0), (32767, 0), (0, 0), (0, 0))),
        (model.bfly4((32767, 0), (0, 32767), (-32768, 0), (0, -32768), True),
         ((0, 0), (0, 0), (0, 0), (32767, 0))),
    ]
    wrong = [index for index, (got, expected) in enumerate(cases) if tuple(got) != expected]
    return not wrong, f"{len(cases)} cases, wrong at {wrong}" if wrong else f"{len(cases)} cases"


@check("twiddles saturate")
def check_twiddle_saturation():
    cases = [
        (model.twiddle((-32768, 5), 4, False),      (5, 32767)),
        (model.twiddle((9, -32768), 4, True),       (32767, 9)),
        (model.twiddle((-32768, -32768), 2, False), (-32768, 0)),
        (model.twiddle((32767, 32767), 2, True),    (0, 32767)),
        (model.twiddle((1000, -2000), 1, False),    (159, -2230)),
    ]
    wrong = [index for index, (got, expected) in enumerate(cases) if got != expected]
    return not wrong, f"{len(cases)} cases, wrong at {wrong}" if wrong else f"{len(cases)} cases"


@check("routing negation saturates")
def check_routing_saturation():
    x_slots = [(-32768, 32767)] * model.SLOTS
    odd_move = [1] * model.SLOTS
    y_odd = model.route(x_slots, odd_move, 1)
    y_even = model.route(x_slots, odd_move, 2)
    ok = y_odd[0] == (32767, -32767) and y_odd[1] == (-32768, 32767) and y_even[0] == (-32768, 32767)
    return ok, f"frame 1 slot 0 {y_odd[0]}, slot 1 {y_odd[1]}, frame 2 slot 0 {y_even[0]}"


@check("synthesis filter saturates, shift 11")
def check_synthesis_saturation():
    full = [(32767, -32768)] * model.CHANNELS
    high = model.synthesis_filter([32767] * model.TAPS, [full] * 16, 15, 3)
    single = [0] * model.TAPS
    single[3] = 2048
    word = [(1000, -1000)] * model.CHANNELS
    scaled = model.synthesis_filter(single, [word] * 16, 15, 3)
    ok = high == (32767, -32768) and scaled == (1000, -1000)
    return ok, f"full scale {high}, 2048 x 1000 gives {scaled}"


# ----------------------------------------------------------------------------
# Full-scale case
# ----------------------------------------------------------------------------

FULLSCALE_MIN_CLAMPS = 10

# The W^4 step negates output 2 of a first-stage butterfly, and that output
# is never below -32767, so its saturation cannot be reached.
UNREACHABLE_POINTS = ("forward twiddle W^4", "inverse twiddle W^4")


def judge_saturation(counts):
    short = [point for point in make_cases.SATURATION_POINTS
             if point not in UNREACHABLE_POINTS and counts[point] < FULLSCALE_MIN_CLAMPS]
    reached = [point for point in UNREACHABLE_POINTS if counts[point]]
    low = (-32768, -32768)
    high = (32767, 32767)
    floor = [model.bfly4(low, high, low, high, inverse)[2] for inverse in (False, True)]
    ok = not short and not reached and floor == [(-32767, -32767)] * 2
    fewest = min(counts[point] for point in make_cases.SATURATION_POINTS if point not in UNREACHABLE_POINTS)
    return ok, (f"fewest clamps {fewest} (at least {FULLSCALE_MIN_CLAMPS}), below that {short}, "
                f"W^4 clamps {[counts[point] for point in UNREACHABLE_POINTS]}, butterfly output 2 floor {floor[0]}")


@check("fullscale reaches every saturation point")
def check_fullscale_saturation():
    coefficients, inputs, slot_map = make_cases.fullscale_case()
    counts = make_cases.saturation_counts(coefficients, inputs, {0: slot_map}, make_cases.FULLSCALE_FRAMES)
    return judge_saturation(counts)


# ----------------------------------------------------------------------------
# Map schedule and vectors
# ----------------------------------------------------------------------------

@check("map active at period P routes frame P-2")
def check_map_schedule():
    first = [1] * model.SLOTS
    second = [2] * model.SLOTS
    schedule = {0: first, 18: second}
    frames = [model.map_for_frame(schedule, k)[0] for k in (0, 15, 16, 17)]
    before = model.map_for_frame({5: first}, 2)[0]
    ok = frames == [1, 1, 2, 2] and before == 0
    return ok, f"frames 0, 15, 16, 17 take maps {frames}, identity before the first commit"


@check("workload maps move every carrier")
def check_workload_maps():
    carriers = {make_cases.slot(s, channel)
                for s, tones in enumerate(make_cases.WORKLOAD_TONES) for channel, _ in tones}
    first = make_cases.first_map()
    second = make_cases.second_map()
    moves = [(i % 2, o % 2, i // 16 != o // 16) for o, i in enumerate(first) if i in carriers]
    repeated = [i for i in set(second) if second.count(i) > 1]
    ok = (sorted(first) == list(range(model.SLOTS))
          and all(parity_in != parity_out and new_stream for parity_in, parity_out, new_stream in moves)
          and {parity_in for parity_in, _, _ in moves} == {0, 1}
          and len(carriers) == len(moves)
          and len(repeated) == 1 and repeated[0] in carriers
          and carriers <= set(second) and second != first)
    return ok, (f"first map moves {len(moves)} carriers across parity and stream, "
                f"second map repeats input slot {repeated}")


EXPECTED_LINES = {"coefficients.hex": 256, "map_first.hex": 64, "map_second.hex": 64}


@check("tests/cases match the model")
def check_vectors():
    frames = {"impulse": make_cases.IMPULSE_FRAMES,
              "workload": make_cases.WORKLOAD_FRAMES,
              "underrun": make_cases.WORKLOAD_FRAMES,
              "fullscale": make_cases.FULLSCALE_FRAMES}
    stale = []
    total = 0
    for case, files in make_cases.build_cases().items():
        for name, lines in files.items():
            path = make_cases.CASES_DIR / case / name
            expected = EXPECTED_LINES.get(name, 8 * frames[case] if name.endswith(".hex") else len(lines))
            if not path.is_file() or path.read_text() != make_cases.file_text(name, lines) \
                    or len(lines) != expected:
                stale.append(f"{case}/{name}")
            total += 1
    return not stale, f"{total} files, stale or missing {stale}" if stale else f"{total} files"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for name, function in CHECKS:
        try:
            ok, detail = function()
        except Exception as error:
            ok, detail = False, f"{type(error).__name__}: {error}"
        print(f"{'PASS' if ok else 'FAIL'}  {name:52s} {detail}")
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
