"""Stimulus and checks for the back-end unit benches."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / 'model'))
import sdm_model as model  # noqa: E402

CODEWORD = 255


def generator_poly(parity):
    poly = [1]
    for j in range(parity):
        poly = model.poly_mul(poly, [model.gf_alpha(j), 1])
    return poly          # poly[k] is the coefficient of x^k


def rs_encode(data, parity):
    """Systematic codeword, byte i is the coefficient of x^(254 - i)."""
    assert len(data) == CODEWORD - parity
    if parity == 0:
        return list(data)
    gen = generator_poly(parity)
    # message times x^R, highest power first
    remainder = list(data) + [0] * parity
    for i in range(len(data)):
        coef = remainder[i]
        if coef:
            for k in range(parity + 1):
                remainder[i + k] ^= model.gf_mul(coef, gen[parity - k])
    return list(data) + remainder[len(data):]


def corrupt(codeword, rng, errors, erasures, erase_correct=0):
    """Flip `errors` bytes, flag `erasures` bytes (changed or not)."""
    word = list(codeword)
    flags = [0] * CODEWORD
    picks = rng.sample(range(CODEWORD), errors + erasures + erase_correct)
    for i in picks[:errors]:
        word[i] ^= rng.randrange(1, 256)
    for i in picks[errors:errors + erasures]:
        if rng.random() < 0.8:
            word[i] ^= rng.randrange(1, 256)
        flags[i] = 1
    for i in picks[errors + erasures:]:
        flags[i] = 1
    return word, flags


def codeword_mix(rng, parity, count):
    """A list of (bytes, flags, sent) codewords covering the decoder's cases."""
    out = []
    for n in range(count):
        data = [rng.randrange(256) for _ in range(CODEWORD - parity)]
        word = rs_encode(data, parity)
        kind = rng.random()
        if parity == 0 or kind < 0.1:
            w, f = corrupt(word, rng, rng.randint(0, 3), rng.randint(0, 3))
        elif kind < 0.35:
            v = rng.randint(0, parity // 2)
            w, f = corrupt(word, rng, v, 0)
        elif kind < 0.5:
            w, f = corrupt(word, rng, 0, rng.randint(1, parity))
        elif kind < 0.7:
            e = rng.randint(0, parity)
            v = rng.randint(0, (parity - e) // 2)
            w, f = corrupt(word, rng, v, e, rng.randint(0, max(0, parity - e - 2 * v)))
        elif kind < 0.85:
            e = rng.randint(0, parity)
            v = (parity - e) // 2 + rng.randint(1, 3)
            w, f = corrupt(word, rng, v, e)
        elif kind < 0.92:
            w, f = corrupt(word, rng, 0, 0, rng.randint(parity + 1, parity + 20))
        elif kind < 0.96:
            w, f = corrupt(word, rng, 0, rng.randint(parity + 1, parity + 30))
        else:
            w = [rng.randrange(256) for _ in range(CODEWORD)]
            f = [int(rng.random() < 0.02) for _ in range(CODEWORD)]
        out.append((w, f, word))
    return out


def beats_of(results):
    beats = []
    for result in results:
        beats += model.format_codeword(result)
    return beats


def write_bytes(path, stream):
    with open(path, 'w') as f:
        for b, e in stream:
            f.write('%02x %x\n' % (b, e))


def read_beats(path):
    beats = []
    with open(path) as f:
        for line in f:
            d, s, u = line.split()
            beats.append((int(d, 16), int(s), int(u)))
    return beats


def compare_beats(got, want, exact=True):
    """Beats must match; with exact False the output may be a prefix."""
    errors = []
    if exact and len(got) != len(want):
        errors.append('beat count %d, expected %d' % (len(got), len(want)))
    if len(got) > len(want):
        errors.append('more beats than the model: %d > %d' % (len(got), len(want)))
    for n, (g, w) in enumerate(zip(got, want)):
        if g != w:
            errors.append('beat %d: got %08x %d %d, expected %08x %d %d' % ((n,) + g + w))
            if len(errors) > 10:
                break
    return errors


# Section streams

def random_section(rng, term, last, unreliable_rate):
    bits_a = rng.randint(2, 12)
    bits_b = rng.randint(2, 12)
    return {'u1': rng.randint(0, 1), 'u2': rng.randint(0, 1), 'u3': rng.randint(0, 1),
            'bits_a': bits_a, 'bits_b': bits_b,
            'uncoded_a': rng.randrange(1 << (bits_a - 2)),
            'uncoded_b': rng.randrange(1 << (bits_b - 2)),
            'term': term, 'last': last, 'unreliable': int(rng.random() < unreliable_rate)}


def random_symbols(rng, symbols, unreliable_rate=0.05, max_sections=40):
    records = []
    for _ in range(symbols):
        sections = rng.randint(4, max_sections)
        for s in range(sections):
            records.append(random_section(rng, int(s >= sections - 2), int(s == sections - 1),
                                          unreliable_rate))
    return records


def sections_carrying(rng, stream, unreliable_rate=0.02, max_sections=40, loading=None):
    """Sections whose packed bytes are exactly `stream` (bytes only)."""
    bits = []
    for b in stream:
        bits += [(b >> x) & 1 for x in range(8)]
    records = []
    position = 0
    while position < len(bits):
        sections = rng.randint(4, max_sections)
        symbol = []
        for s in range(sections):
            r = random_section(rng, int(s >= sections - 2), int(s == sections - 1), unreliable_rate)
            if loading is not None:
                r['bits_a'] = r['bits_b'] = loading
            symbol.append(r)
        total = sum(len(model.section_bits(dict(r, uncoded_a=0, uncoded_b=0))) for r in symbol)
        whole = min(total // 8 * 8, len(bits) - position)
        take = bits[position:position + whole] + [rng.randint(0, 1) for _ in range(total - whole)]
        position += whole
        k = 0
        for r in symbol:
            if not r['term']:
                r['u1'], r['u2'] = take[k], take[k + 1]
                k += 2
            r['u3'] = take[k]
            k += 1
            na, nb = r['bits_a'] - 2, r['bits_b'] - 2
            r['uncoded_a'] = sum(take[k + x] << x for x in range(na))
            k += na
            r['uncoded_b'] = sum(take[k + x] << x for x in range(nb))
            k += nb
        records += symbol
    return records


def write_sections(path, records):
    with open(path, 'w') as f:
        for r in records:
            f.write('%x %x %x %x %x %x %x %x %x %x\n' % (
                r['last'], r['term'], r['u1'], r['u2'], r['u3'], r['bits_a'], r['bits_b'],
                r['uncoded_a'], r['uncoded_b'], r['unreliable']))


def interleave_for(stream, depth, length):
    """Packer bytes whose deinterleaved form is `stream` where the source exists."""
    out = []
    for m in range(length):
        j = m % 16
        k = m + (15 - j) * 16 * depth
        out.append(stream[k] if k < len(stream) else 0)
    return out
