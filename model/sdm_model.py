"""Bit-exact reference model of hillerod_sdm."""

TONES_MAX = 16384
BLOCK = 12
INTERLEAVER_BRANCHES = 16
CODEWORD = 255
METRIC_START = 2047
METRIC_BITS = 12
RELIABILITY_MAX = 15
RELIABILITY_SHIFT = 3
PRIOR_WEIGHT = 4

OP_TABLE_POS = 1
OP_TABLE_DATA = 2
OP_RATE = 3
OP_TONES = 4
OP_THRESH = 5
OP_PARITY = 6
OP_DEPTH = 7


# Constellation

def axis_levels(bits):
    bits_i = (bits + 1) // 2
    bits_q = bits // 2
    return bits_i, bits_q, 9 - bits_i


def nearest(r, levels, shift, parity):
    """Nearest point of one parity on one axis: (index, signed error)."""
    step = 1 << shift
    z = r + step * (levels - 1)
    j = (z + 2 * step * (1 - parity)) >> (shift + 2)
    j = min(max(j, 0), levels // 2 - 1)
    index = 2 * j + parity
    return index, r - step * (2 * index - levels + 1)


def coset_axis_parities(coset):
    c1 = coset >> 1
    c0 = coset & 1
    return c0 ^ c1, c1


def check_bits(bits):
    if not 2 <= bits <= 12:
        raise ValueError('loading %d outside 2..12' % bits)


def coset_metrics(i, q, bits, scale, prior=None):
    check_bits(bits)
    bits_i, bits_q, shift = axis_levels(bits)
    metrics = []
    for coset in range(4):
        parity_i, parity_q = coset_axis_parities(coset)
        error_i = min(abs(nearest(i, 1 << bits_i, shift, parity_i)[1]), 255)
        error_q = min(abs(nearest(q, 1 << bits_q, shift, parity_q)[1]), 255)
        distance = error_i * error_i + error_q * error_q
        metric = min(255, (distance * scale) >> 16)
        if prior is not None:
            h1, h0, r1, r0 = prior
            penalty = (r1 if (coset >> 1) != h1 else 0) + (r0 if (coset & 1) != h0 else 0)
            metric = min(255, metric + PRIOR_WEIGHT * penalty)
        metrics.append(metric)
    return metrics


def slice_tone(i, q, bits, coset):
    """Point indices (m, n) of the tone in the given coset and its uncoded bits."""
    check_bits(bits)
    bits_i, bits_q, shift = axis_levels(bits)
    parity_i, parity_q = coset_axis_parities(coset)
    m = nearest(i, 1 << bits_i, shift, parity_i)[0]
    n = nearest(q, 1 << bits_q, shift, parity_q)[0]
    uncoded = (m >> 1) | ((n >> 1) << (bits_i - 1))
    return m, n, uncoded


def point(bits, coset, uncoded):
    """Constellation point (x, y) of a coset and uncoded label."""
    bits_i, bits_q, shift = axis_levels(bits)
    step = 1 << shift
    c1 = coset >> 1
    c0 = coset & 1
    m = ((uncoded & ((1 << (bits_i - 1)) - 1)) << 1) | (c0 ^ c1)
    n = ((uncoded >> (bits_i - 1)) << 1) | c1
    return step * (2 * m - (1 << bits_i) + 1), step * (2 * n - (1 << bits_q) + 1)


# Trellis

def next_state(state, u1, u2):
    s0 = state & 1
    s1 = (state >> 1) & 1
    s2 = (state >> 2) & 1
    s3 = (state >> 3) & 1
    n0 = s1 ^ s0 ^ u2
    n1 = s2 ^ u1 ^ u2
    n2 = s3 ^ u2
    n3 = s0
    return n0 | (n1 << 1) | (n2 << 2) | (n3 << 3)


def predecessor(state, u1, u2):
    t0 = state & 1
    t1 = (state >> 1) & 1
    t2 = (state >> 2) & 1
    t3 = (state >> 3) & 1
    s0 = t3
    s3 = t2 ^ u2
    s2 = t1 ^ u1 ^ u2
    s1 = t0 ^ s0 ^ u2
    return s0 | (s1 << 1) | (s2 << 2) | (s3 << 3)


def coded_bits(u0, u1, u2, u3):
    """Coded bits (v1, v0, w1, w0) of a branch."""
    return u1 ^ u3, u3, u0 ^ u1 ^ u2 ^ u3, u2 ^ u3


def termination_inputs(state, second):
    s0 = state & 1
    s1 = (state >> 1) & 1
    s2 = (state >> 2) & 1
    s3 = (state >> 3) & 1
    if second:
        return s2 ^ s3, s3
    return s1 ^ s2, s1 ^ s0


def pack_coded(v1, v0, w1, w0):
    return (v1 << 3) | (v0 << 2) | (w1 << 1) | w0


def unpack_coded(word):
    return (word >> 3) & 1, (word >> 2) & 1, (word >> 1) & 1, word & 1


# Branches into each state, k = 2*u1 + u2: (predecessor, u1, u2)
BRANCHES = [[(predecessor(target, k >> 1, k & 1), k >> 1, k & 1) for k in range(4)]
            for target in range(16)]

# Coded bits word of every subset and u3
SUBSET_CODED = [[pack_coded(*coded_bits(sub >> 2, (sub >> 1) & 1, sub & 1, u3)) for u3 in range(2)]
                for sub in range(8)]

START_METRICS = [0] + [METRIC_START] * 15
CLEAR_ENTRY = (0, RELIABILITY_MAX)


# Soft-output Viterbi stage

class SovaStage:
    """One SOVA stage driven section by section, valid or invalid."""

    def __init__(self, reliability_depth):
        if reliability_depth % 2 or not 12 <= reliability_depth <= 32:
            raise ValueError('reliability depth must be even, 12..32')
        self.entries = reliability_depth // 2
        self.metrics = list(START_METRICS)
        self.registers = [[CLEAR_ENTRY] * self.entries for _ in range(16)]

    def section(self, metrics_pair, first):
        """Run one section and return its ACS results and the reliability output.

        metrics_pair is (BM of first tone, BM of second tone), or None for an
        invalid section. The output belongs to the section P-1 sections back.
        """
        if metrics_pair is None:
            return self._invalid_section()

        first_metrics, second_metrics = metrics_pair
        path = START_METRICS if first else self.metrics

        # subsets
        best_u3 = [0] * 8
        subset_metric = [0] * 8
        parallel = [0] * 8
        for sub in range(8):
            coded0 = SUBSET_CODED[sub][0]
            coded1 = SUBSET_CODED[sub][1]
            p0 = first_metrics[coded0 >> 2] + second_metrics[coded0 & 3]
            p1 = first_metrics[coded1 >> 2] + second_metrics[coded1 & 3]
            if p1 < p0:
                best_u3[sub] = 1
                subset_metric[sub] = p1
            else:
                subset_metric[sub] = p0
            parallel[sub] = abs(p1 - p0)

        # add-compare-select
        new_metrics = [0] * 16
        decisions = [0] * 16
        new_registers = [None] * 16
        for target in range(16):
            u0 = target >> 3
            candidates = []
            for k, (pred, u1, u2) in enumerate(BRANCHES[target]):
                sub = (u0 << 2) | (u1 << 1) | u2
                candidates.append((path[pred] + subset_metric[sub], k))
            candidates.sort()
            survivor_metric, survivor_k = candidates[0]
            competitor_metric, competitor_k = candidates[1]
            if survivor_metric >= 1 << METRIC_BITS or competitor_metric >= 1 << METRIC_BITS:
                raise OverflowError('path metric exceeds 12 bits')

            pred_a, u1_a, u2_a = BRANCHES[target][survivor_k]
            pred_b = BRANCHES[target][competitor_k][0]
            sub_a = (u0 << 2) | (u1_a << 1) | u2_a
            u3_a = best_u3[sub_a]
            new_metrics[target] = survivor_metric
            decisions[target] = (u1_a << 2) | (u2_a << 1) | u3_a

            delta = competitor_metric - survivor_metric
            r_delta = min(RELIABILITY_MAX, delta >> RELIABILITY_SHIFT)
            r_parallel = min(RELIABILITY_MAX, parallel[sub_a] >> RELIABILITY_SHIFT)
            coded_a = SUBSET_CODED[sub_a][u3_a]
            entry0 = (coded_a, min(r_parallel, r_delta))

            register_a = self.registers[pred_a]
            if r_delta >= RELIABILITY_MAX:
                new_registers[target] = [entry0] + register_a[:-1]
                continue
            register_b = self.registers[pred_b]
            register = [entry0]
            for j in range(1, self.entries):
                coded, rel = register_a[j - 1]
                differ = coded ^ register_b[j - 1][0]
                if differ:
                    rel = min(rel, r_delta)
                register.append((coded, rel))
            new_registers[target] = register

        # normalization
        if all(m & 0x800 for m in new_metrics):
            new_metrics = [m & 0x7FF for m in new_metrics]

        best = min(range(16), key=lambda s: (new_metrics[s], s))
        self.metrics = new_metrics
        self.registers = new_registers
        return {'metrics': new_metrics, 'decisions': decisions, 'best': best,
                'output': new_registers[best][-1]}

    def _invalid_section(self):
        shifted = [CLEAR_ENTRY] + self.registers[0][:-1]
        self.registers = [shifted] * 16
        self.metrics = list(START_METRICS)
        return {'metrics': list(START_METRICS), 'decisions': None, 'best': 0,
                'output': shifted[-1]}


def trace(decisions, state, first_section, last_section):
    """Trace back from state after last_section down to first_section.

    Returns {section: (u1, u2, u3, (v1, v0, w1, w0))}.
    """
    result = {}
    for section in range(last_section, first_section - 1, -1):
        decision = decisions[section][state]
        u1 = (decision >> 2) & 1
        u2 = (decision >> 1) & 1
        u3 = decision & 1
        u0 = state >> 3
        result[section] = (u1, u2, u3, coded_bits(u0, u1, u2, u3))
        state = predecessor(state, u1, u2)
    return result


def traceback_symbol(decisions, bests):
    """Decisions of one symbol's sections from regular and final tracebacks."""
    sections = len(decisions)
    blocks_regular = max(0, sections // BLOCK - 1)
    decoded = {}
    tracebacks = []
    for k in range(blocks_regular):
        end = (k + 2) * BLOCK - 1
        path = trace(decisions, bests[end], k * BLOCK, end)
        tracebacks.append(('regular', bests[end], end, k * BLOCK))
        for section in range(k * BLOCK, (k + 1) * BLOCK):
            decoded[section] = path[section]
    first_open = blocks_regular * BLOCK
    decoded.update(trace(decisions, 0, first_open, sections - 1))
    tracebacks.append(('final', 0, sections - 1, first_open))
    return [decoded[n] for n in range(sections)], tracebacks


def merge(decoded, outputs):
    """Per-section stage result from traceback bits and register-exchange outputs."""
    results = []
    for (u1, u2, u3, bits), (re_word, re_rel) in zip(decoded, outputs):
        re_bits = unpack_coded(re_word)
        rels = tuple(re_rel if b == e else 0 for b, e in zip(bits, re_bits))
        v1, v0, w1, w0 = bits
        rv1, rv0, rw1, rw0 = rels
        results.append({'u1': u1, 'u2': u2, 'u3': u3,
                        'v1': v1, 'v0': v0, 'w1': w1, 'w0': w0,
                        'rv1': rv1, 'rv0': rv0, 'rw1': rw1, 'rw0': rw0,
                        're_bits': re_bits, 're_rel': re_rel})
    return results


def sova(sections, reliability_depth=24):
    """SOVA over one symbol.

    sections: [(BM of first tone, BM of second tone)] for every section.
    Invalid sections follow the symbol to flush the reliability outputs. A
    following symbol gives the same outputs: any state is reached from state 0
    within two sections (at most 1,020), so a path that starts 2047 behind
    neither survives nor comes within the 60 that would lower a reliability.
    """
    stage = SovaStage(reliability_depth)
    lag = stage.entries - 1
    acs = [stage.section(pair, n == 0) for n, pair in enumerate(sections)]
    flush = [stage.section(None, False) for _ in range(lag)]
    outputs = [step['output'] for step in (acs + flush)[lag:]]
    decoded, tracebacks = traceback_symbol([step['decisions'] for step in acs],
                                           [step['best'] for step in acs])
    results = merge(decoded, outputs)
    for result, step in zip(results, acs):
        result['metrics'] = step['metrics']
        result['decisions'] = step['decisions']
        result['best'] = step['best']
    return results


# Demapper

def check_symbol(tones):
    if len(tones) % 2 or len(tones) < 8:
        raise ValueError('a symbol needs an even number of tones, at least 8')


def demap_symbol_stages(tones, thresh, reliability_depth=24):
    """Both stages of one symbol: (section records, stage-1 results, stage-2 results)."""
    check_symbol(tones)
    sections = len(tones) // 2

    metrics1 = [coset_metrics(*tone) for tone in tones]
    stage1 = sova([(metrics1[2 * n], metrics1[2 * n + 1]) for n in range(sections)],
                  reliability_depth)

    metrics2 = []
    for n, result in enumerate(stage1):
        first, second = tones[2 * n], tones[2 * n + 1]
        metrics2.append((coset_metrics(*first, prior=(result['v1'], result['v0'], result['rv1'], result['rv0'])),
                         coset_metrics(*second, prior=(result['w1'], result['w0'], result['rw1'], result['rw0']))))
    stage2 = sova(metrics2, reliability_depth)

    records = []
    for n, result in enumerate(stage2):
        (i_a, q_a, bits_a, _), (i_b, q_b, bits_b, _) = tones[2 * n], tones[2 * n + 1]
        uncoded_a = slice_tone(i_a, q_a, bits_a, 2 * result['v1'] + result['v0'])[2]
        uncoded_b = slice_tone(i_b, q_b, bits_b, 2 * result['w1'] + result['w0'])[2]
        smallest = min(result['rv1'], result['rv0'], result['rw1'], result['rw0'])
        records.append({'u1': result['u1'], 'u2': result['u2'], 'u3': result['u3'],
                        'bits_a': bits_a, 'bits_b': bits_b,
                        'uncoded_a': uncoded_a, 'uncoded_b': uncoded_b,
                        'term': int(n >= sections - 2), 'last': int(n == sections - 1),
                        'unreliable': int(smallest < thresh)})
    return records, stage1, stage2


def demap_symbol(tones, thresh, reliability_depth=24):
    return demap_symbol_stages(tones, thresh, reliability_depth)[0]


# Bit packer

def section_bits(record):
    bits = []
    if not record['term']:
        bits += [record['u1'], record['u2']]
    bits.append(record['u3'])
    bits += [(record['uncoded_a'] >> x) & 1 for x in range(record['bits_a'] - 2)]
    bits += [(record['uncoded_b'] >> x) & 1 for x in range(record['bits_b'] - 2)]
    return bits


def pack(section_records):
    out = []
    bits = []
    flags = []
    for record in section_records:
        data = section_bits(record)
        bits += data
        flags += [record['unreliable']] * len(data)
        while len(bits) >= 8:
            out.append((sum(b << x for x, b in enumerate(bits[:8])), int(any(flags[:8]))))
            bits = bits[8:]
            flags = flags[8:]
        if record['last']:
            bits = []
            flags = []
    return out


# Deinterleaver

def deinterleave(bytes_with_flags, depth):
    if not 1 <= depth <= 128:
        raise ValueError('depth must be 1..128')
    out = []
    for k in range(len(bytes_with_flags)):
        branch = k % INTERLEAVER_BRANCHES
        source = k - (INTERLEAVER_BRANCHES - 1 - branch) * INTERLEAVER_BRANCHES * depth
        out.append(tuple(bytes_with_flags[source]) if source >= 0 else (0, 1))
    return out


# GF(256), primitive polynomial 0x11D

GF_EXP = [0] * 512
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= 0x11D
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError('inverse of 0 in GF(256)')
    return GF_EXP[255 - GF_LOG[a]]


def gf_alpha(power):
    return GF_EXP[power % 255]


def poly_eval(poly, x):
    """poly[j] is the coefficient of x^j."""
    result = 0
    for coefficient in reversed(poly):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    out = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x:
            for j, y in enumerate(b):
                out[i + j] ^= gf_mul(x, y)
    return out


def poly_degree(poly):
    for j in range(len(poly) - 1, -1, -1):
        if poly[j]:
            return j
    return -1


# RS decoder

def syndromes(codeword, parity):
    return [poly_eval(codeword[::-1], gf_alpha(j)) for j in range(parity)]


def rs_decode_codeword(codeword, erased, parity):
    """Decode one 255-byte codeword; returns a result dict."""
    received = list(codeword)
    positions = [i for i in range(CODEWORD) if erased[i]]
    result = {'received': received, 'codeword': list(received), 'erasures': len(positions),
              'uncorr': 0, 'status': 'correct', 'roots': [], 'changed': 0}
    if parity == 0:
        return result
    syndrome = syndromes(received, parity)
    result['syndromes'] = syndrome
    if not any(syndrome):
        return result

    def fail(reason):
        result['uncorr'] = 1
        result['status'] = reason
        return result

    erasures = len(positions)
    if erasures > parity:
        return fail('erasures')

    gamma = [1]
    for i in positions:
        gamma = poly_mul(gamma, [1, gf_alpha(254 - i)])

    # Berlekamp-Massey from the erasure locator
    locator = list(gamma)
    order = erasures
    previous = list(gamma)
    for r in range(erasures + 1, parity + 1):
        delta = 0
        for j in range(order + 1):
            if j < len(locator) and r - 1 - j >= 0:
                delta ^= gf_mul(locator[j], syndrome[r - 1 - j])
        if delta:
            shifted = [0] + previous
            size = max(len(locator), len(shifted))
            update = [(locator[j] if j < len(locator) else 0) ^
                      (gf_mul(delta, shifted[j]) if j < len(shifted) else 0) for j in range(size)]
            if 2 * order <= r - 1 + erasures:
                scale = gf_inv(delta)
                previous = [gf_mul(scale, c) for c in locator]
                order = r - order + erasures
            else:
                previous = [0] + previous
            locator = update
        else:
            previous = [0] + previous

    result['locator'] = locator[:poly_degree(locator) + 1]
    if poly_degree(locator) != order or 2 * order > parity + erasures:
        return fail('locator')

    roots = [i for i in range(CODEWORD) if poly_eval(locator, gf_alpha(-(254 - i))) == 0]
    if len(roots) != order:
        return fail('chien')

    evaluator = poly_mul(syndrome, locator)[:parity]
    derivative = [locator[j] if j % 2 else 0 for j in range(1, len(locator))]
    corrected = list(received)
    for i in roots:
        x = gf_alpha(254 - i)
        x_inverse = gf_alpha(-(254 - i))
        denominator = poly_eval(derivative, x_inverse)
        value = gf_mul(gf_mul(x, poly_eval(evaluator, x_inverse)), gf_inv(denominator))
        corrected[i] ^= value
    result['roots'] = roots
    result['codeword'] = corrected
    result['changed'] = sum(a != b for a, b in zip(received, corrected))
    result['status'] = 'corrected'
    return result


def rs_decode(bytes_with_flags, parity):
    """Decode every complete codeword of the stream."""
    if parity % 2 or not 0 <= parity <= 16:
        raise ValueError('parity must be even, 0..16')
    results = []
    for start in range(0, len(bytes_with_flags) - CODEWORD + 1, CODEWORD):
        chunk = bytes_with_flags[start:start + CODEWORD]
        result = rs_decode_codeword([b for b, _ in chunk], [f for _, f in chunk], parity)
        result['data'] = result['codeword'][:CODEWORD - parity]
        results.append(result)
    return results


def format_codeword(result):
    data = result['data']
    beats = []
    for start in range(0, len(data), 4):
        word = sum(byte << (8 * x) for x, byte in enumerate(data[start:start + 4]))
        beats.append((word, int(start == 0), result['uncorr']))
    return beats


# Parser

class ParsedStream:
    def __init__(self):
        self.symbols = []
        self.errors = []
        self.parity = 16
        self.depth = 16
        self.rates = []

    @property
    def cfg_err(self):
        return int(bool(self.errors))


def parse_beats(beats, table=None):
    """Apply the parser rules to a beat stream.

    Returns a ParsedStream whose symbols are dicts with 'tones' [(i, q, bits, scale)]
    and 'thresh', and whose table is the tone table after the last beat. An
    unfinished symbol at the end is left out. table is the table that the
    stream before the last core reset left.
    """
    stream = ParsedStream()
    table = list(table) if table is not None else [None] * TONES_MAX
    stream.table = table
    position = 0
    tones_per_symbol = TONES_MAX
    thresh = 0
    started = False
    current = None

    def error(index, text):
        stream.errors.append((index, text))

    for index, beat in enumerate(beats):
        reserved = (beat >> 46) & 3
        cfg = (beat >> 41) & 1
        start = (beat >> 40) & 1
        opcode = (beat >> 42) & 0xF
        payload = beat & ((1 << 40) - 1)

        if reserved:
            error(index, 'reserved bits')
            continue

        if cfg:
            if current is not None:
                error(index, 'configuration inside a symbol')
                continue
            if opcode == 0 or opcode > OP_DEPTH:
                error(index, 'opcode %d' % opcode)
                continue
            if opcode == OP_TABLE_POS:
                value = payload & 0x3FFF
                if value % 2:
                    error(index, 'odd table position')
                else:
                    position = value
            elif opcode == OP_TABLE_DATA:
                table[position] = payload & 0x7FFFF
                table[position + 1] = (payload >> 19) & 0x7FFFF
                position = (position + 2) % TONES_MAX
            elif opcode == OP_RATE:
                stream.rates.append((index, payload & 1))
            elif opcode == OP_TONES:
                value = payload & 0x7FFF
                if value % 2 or value < 8 or value > TONES_MAX:
                    error(index, 'tone count %d' % value)
                else:
                    tones_per_symbol = value
            elif opcode == OP_THRESH:
                thresh = payload & 0xF
            elif opcode == OP_PARITY:
                value = payload & 0x1F
                if started:
                    error(index, 'late parity')
                elif value % 2 or value > 16:
                    error(index, 'parity %d' % value)
                else:
                    stream.parity = value
            elif opcode == OP_DEPTH:
                value = payload & 0xFF
                if started:
                    error(index, 'late depth')
                elif value == 0 or value > 128:
                    error(index, 'depth %d' % value)
                else:
                    stream.depth = value
            continue

        if current is None:
            if not start:
                error(index, 'tone beat outside a symbol')
                continue
            started = True
            current = {'tones': [], 'thresh': thresh, 'count': tones_per_symbol}
        elif start:
            error(index, 'start inside a symbol')

        for half in range(2):
            word = (payload >> (20 * half)) & 0xFFFFF
            i = word & 0x3FF
            q = word >> 10
            i -= (i & 0x200) << 1
            q -= (q & 0x200) << 1
            entry = table[len(current['tones'])]
            if entry is None:
                raise ValueError('tone table position %d read before it was written' % len(current['tones']))
            bits = entry & 0xF
            if not 2 <= bits <= 12:
                error(index, 'loading %d' % bits)
                bits = 2
            current['tones'].append((i, q, bits, entry >> 4))

        if len(current['tones']) == current['count']:
            stream.symbols.append(current)
            current = None
    return stream


# Whole block

def decode_stream(stream, reliability_depth=24):
    """Decode a parsed stream and keep every intermediate result."""
    records = []
    per_symbol = []
    for symbol in stream.symbols:
        symbol_records, stage1, stage2 = demap_symbol_stages(symbol['tones'], symbol['thresh'],
                                                             reliability_depth)
        records += symbol_records
        per_symbol.append((symbol_records, stage1, stage2))
    packed = pack(records)
    deinterleaved = deinterleave(packed, stream.depth)
    codewords = rs_decode(deinterleaved, stream.parity)
    beats = []
    for result in codewords:
        beats += format_codeword(result)
    return {'stages': per_symbol, 'packed': packed, 'deinterleaved': deinterleaved,
            'codewords': codewords, 'beats': beats}


def run_beats(beats, reliability_depth=24, table=None):
    stream = parse_beats(beats, table)
    return decode_stream(stream, reliability_depth)['beats'], stream.cfg_err
