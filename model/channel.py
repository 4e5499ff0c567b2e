import math

from ce_model import DECISIONS, HEADER, encode, pn_chips

FRAME = 4200
BODY = FRAME - HEADER

LEVELS = {
    64: (-7, -5, -3, -1, 1, 3, 5, 7),
    16: (-3, -1, 1, 3),
    4: (-1, 1),
}


# TRANSMITTER

def body(rng, order):
    levels = LEVELS[order]
    return [complex(rng.choice(levels), rng.choice(levels)) for _ in range(BODY)]


def frame_symbols(rng, order, settings):
    chips = pn_chips(settings.pn_poly, settings.pn_init, settings.pn_amp)
    return [complex(i, q) for i, q in chips] + body(rng, order)


def transmit(rng, order, settings, n_frames):
    """Symbols of the frames, after one body sent before the first header."""
    lead = body(rng, order)
    frames = [frame_symbols(rng, order, settings[index]) for index in range(n_frames)]
    return lead, frames


# CHANNEL

def sat12(x):
    return max(-2048, min(2047, x))


def quantize(x):
    return math.floor(x + 0.5)


def receive(lead, frames, channels, gain, noise, rng):
    """Samples of every frame as (I, Q), frame f seen through channels[f]."""
    stream = lead + [symbol for frame in frames for symbol in frame]
    start = len(lead)
    samples = []
    for index, channel in enumerate(channels):
        for position in range(start + index * FRAME, start + (index + 1) * FRAME):
            value = sum(tap * stream[position - lag] for lag, tap in channel) * gain
            if noise:
                value += complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise))
            samples.append((sat12(quantize(value.real)), sat12(quantize(value.imag))))
    return samples


def headers(samples):
    return [samples[start:start + HEADER] for start in range(0, len(samples), FRAME)]


# EQUALIZER DECISIONS

def decisions(frame, order, errors, rng):
    """420 beats on the last 840 body symbols, with a few symbols moved to a neighbour level."""
    levels = LEVELS[order]
    symbols = [(int(s.real), int(s.imag)) for s in frame[-DECISIONS:]]
    for position in rng.sample(range(DECISIONS), errors):
        level_i, level_q = symbols[position]
        index = levels.index(level_i)
        index = index + 1 if index + 1 < len(levels) else index - 1
        symbols[position] = (levels[index], level_q)
    codes = [encode(i, q) for i, q in symbols]
    return [(codes[2 * b], codes[2 * b + 1]) for b in range(DECISIONS // 2)]


def tap(amplitude, degrees):
    return complex(amplitude * math.cos(math.radians(degrees)),
                   amplitude * math.sin(math.radians(degrees)))
