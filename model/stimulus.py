import numpy

DEFAULT_CHANNEL = {
    "isi": [[1.0, 0.0], [0.25, 0.04], [0.02, -0.01]],
    "sigma": 4.0,
    "gain": 32.0,
    "rail": "i",
}


def full_channel(channel):
    merged = dict(DEFAULT_CHANNEL)
    merged.update(channel or {})
    if merged["rail"] not in ("i", "q"):
        raise ValueError(f"rail must be 'i' or 'q', not {merged['rail']!r}")
    if not merged["isi"]:
        raise ValueError("the channel needs at least one tap")
    return merged


def pam4_levels(symbols):
    return 2 * symbols - 3


def rail_stream(count, seed, channel=None):
    """count 8-bit samples of one 16-QAM rail and the PAM4 symbols sent on it.

    The I and Q tributaries are independent PAM4 symbols. The complex channel
    taps mix the rails, so the chosen rail carries a little of the other one.
    Returns (samples, symbols) as lists of ints.
    """
    channel = full_channel(channel)
    rng = numpy.random.default_rng(seed)
    taps = numpy.array([complex(real, imag) for real, imag in channel["isi"]])
    memory = len(taps) - 1

    # SYMBOLS
    in_phase = rng.integers(0, 4, count + memory)
    quadrature = rng.integers(0, 4, count + memory)
    sent = pam4_levels(in_phase) + 1j * pam4_levels(quadrature)

    # CHANNEL AND NOISE
    received = numpy.convolve(sent, taps)[memory:memory + count]
    if channel["rail"] == "i":
        analog = received.real
        symbols = in_phase[memory:]
    else:
        analog = received.imag
        symbols = quadrature[memory:]
    noise = rng.standard_normal(count) * channel["sigma"]

    # QUANTIZER
    scaled = numpy.floor(channel["gain"] * analog + noise + 0.5)
    samples = numpy.clip(scaled, -128, 127).astype(numpy.int64)
    return [int(value) for value in samples], [int(value) for value in symbols]


def clean_stream(count, seed, t0, t1):
    """Noise-free samples y[n] = t0*L(a[n]) + t1*L(a[n-1]) and their symbols."""
    rng = numpy.random.default_rng(seed)
    symbols = [int(value) for value in rng.integers(0, 4, count + 1)]
    samples = [t0 * (2 * symbols[n + 1] - 3) + t1 * (2 * symbols[n] - 3)
               for n in range(count)]
    return samples, symbols[1:]

