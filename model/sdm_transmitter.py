"""Transmitter and beat builders for generating hillerod_sdm test streams."""

import numpy as np

import sdm_model as sdm


# Beats

def config_beat(opcode, payload, reserved=0, start=0):
    return (reserved << 46) | (opcode << 42) | (1 << 41) | (start << 40) | (payload & ((1 << 40) - 1))


def tone_beat(first, second, start):
    payload = 0
    for half, (i, q) in enumerate((first, second)):
        payload |= ((i & 0x3FF) | ((q & 0x3FF) << 10)) << (20 * half)
    return (start << 40) | payload


def table_entry(bits, scale):
    return (bits & 0xF) | ((scale & 0x7FFF) << 4)


def table_beats(entries, position=0):
    beats = [config_beat(sdm.OP_TABLE_POS, position)]
    for n in range(0, len(entries), 2):
        beats.append(config_beat(sdm.OP_TABLE_DATA, entries[n] | (entries[n + 1] << 19)))
    return beats


def symbol_beats(tones):
    return [tone_beat(tones[2 * n], tones[2 * n + 1], int(n == 0)) for n in range(len(tones) // 2)]


# Trellis encoder and mapping

def symbol_capacity(loadings):
    sections = len(loadings) // 2
    return sum(loadings[2 * n] + loadings[2 * n + 1] - 1 for n in range(sections)) - 4


def encode_symbol(bits, loadings):
    """Map one symbol's data bits to (coset, uncoded) per tone, in packer order.

    Returns the tone labels and the trellis state after the last section.
    """
    if len(bits) != symbol_capacity(loadings):
        raise ValueError('symbol needs %d bits' % symbol_capacity(loadings))
    sections = len(loadings) // 2
    state = 0
    stream = iter(bits)
    labels = []
    for n in range(sections):
        if n >= sections - 2:
            u1, u2 = sdm.termination_inputs(state, n == sections - 1)
        else:
            u1 = next(stream)
            u2 = next(stream)
        u3 = next(stream)
        v1, v0, w1, w0 = sdm.coded_bits(state & 1, u1, u2, u3)
        for coset, bits_tone in ((2 * v1 + v0, loadings[2 * n]), (2 * w1 + w0, loadings[2 * n + 1])):
            uncoded = sum(next(stream) << x for x in range(bits_tone - 2))
            labels.append((coset, uncoded))
        state = sdm.next_state(state, u1, u2)
    return labels, state


def modulate(labels, loadings):
    return [sdm.point(bits, coset, uncoded) for (coset, uncoded), bits in zip(labels, loadings)]


def axis_step(bits):
    return 1 << sdm.axis_levels(bits)[2]


def receive(points, sigmas, rng):
    """Add Gaussian noise and quantize to the 10-bit FEQ format."""
    tones = []
    for (x, y), sigma in zip(points, sigmas):
        i = int(np.clip(np.rint(x + rng.normal(0.0, sigma)), -512, 511))
        q = int(np.clip(np.rint(y + rng.normal(0.0, sigma)), -512, 511))
        tones.append((i, q))
    return tones


def noise_scale(sigma, gain):
    """Table scale for a tone: BM is about gain * d / sigma^2."""
    return int(min(0x7FFF, max(1, round(gain * 65536 / (sigma * sigma)))))


# RS encoder

def rs_generator(parity):
    generator = [1]
    for j in range(parity):
        generator = sdm.poly_mul(generator, [sdm.gf_alpha(j), 1])
    return generator


def rs_encode(data, parity):
    """Systematic RS(255, 255-parity): data first, byte i is the coefficient of x^(254-i)."""
    if len(data) != sdm.CODEWORD - parity:
        raise ValueError('codeword needs %d data bytes' % (sdm.CODEWORD - parity))
    if parity == 0:
        return list(data)
    generator = rs_generator(parity)
    remainder = [0] * parity
    # long division with the highest power first
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for j in range(parity):
                remainder[j] ^= sdm.gf_mul(feedback, generator[parity - 1 - j])
    return list(data) + remainder


# Interleaver

def interleaver_source(k, depth):
    """Index into the prehistory-extended stream of interleaver output byte k.

    The stream holds the delay lines' initial contents first (240*depth bytes),
    then input byte 0. Branch j = k mod 16 delays by j*16*depth.
    """
    branch = k % sdm.INTERLEAVER_BRANCHES
    fill = (sdm.INTERLEAVER_BRANCHES - 1) * sdm.INTERLEAVER_BRANCHES * depth
    return k - branch * sdm.INTERLEAVER_BRANCHES * depth + fill


def interleave(stream, depth, count):
    return [stream[interleaver_source(k, depth)] for k in range(count)]


# Whole transmitter

class Transmitter:
    """Builds a beat stream and keeps what was sent for later comparison.

    The data are RS codewords aligned to the deinterleaver output, so the first
    240*depth bytes of the codeword stream are the interleaver's initial contents.
    With prehistory 'zero' they carry zero data, as from an interleaver that
    starts empty. With 'random' the transmitter was already running.

    table is the tone table that the stream before the last core reset left.
    """

    def __init__(self, seed, parity=16, depth=16, prehistory='zero', table=None):
        self.rng = np.random.default_rng(seed)
        self.parity = parity
        self.depth = depth
        self.prehistory = prehistory
        self.table_before = table
        self.beats = []
        self.codewords = []
        self.sent_symbols = []
        self.byte_count = 0

    def config(self, opcode, payload):
        self.beats.append(config_beat(opcode, payload))

    def raw(self, beats):
        self.beats += list(beats)

    def table(self, loadings, scales, position=0):
        self.beats += table_beats([table_entry(b, s) for b, s in zip(loadings, scales)], position)

    def _extend_codewords(self, length):
        fill = 240 * self.depth
        data_bytes = sdm.CODEWORD - self.parity
        while len(self.codewords) < length:
            data = [int(x) for x in self.rng.integers(0, 256, data_bytes)]
            if self.prehistory == 'zero':
                base = len(self.codewords)
                data = [0 if base + n < fill else byte for n, byte in enumerate(data)]
            self.codewords += rs_encode(data, self.parity)

    def symbol(self, loadings, sigmas, edit=None):
        """Send one symbol; edit may rewrite its tone beats (errors, extra beats)."""
        capacity = symbol_capacity(loadings)
        count = capacity // 8
        sources = [interleaver_source(k, self.depth)
                   for k in range(self.byte_count, self.byte_count + count)]
        self._extend_codewords(max(sources, default=0) + 1)
        bits = []
        for source in sources:
            byte = self.codewords[source]
            bits += [(byte >> x) & 1 for x in range(8)]
        bits += [int(x) for x in self.rng.integers(0, 2, capacity % 8)]
        self.byte_count += count

        labels, state = encode_symbol(bits, loadings)
        assert state == 0
        tones = receive(modulate(labels, loadings), sigmas, self.rng)
        self.sent_symbols.append({'labels': labels, 'loadings': list(loadings), 'tones': tones})
        beats = symbol_beats(tones)
        if edit is not None:
            beats = edit(beats)
        self.beats += beats
