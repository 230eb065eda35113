"""Unit tests of the hillerod_sdm reference model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sdm_model as sdm  # noqa: E402
import sdm_transmitter as tx  # noqa: E402


def expect_failure(check, *args):
    try:
        check(*args)
    except AssertionError:
        return
    raise AssertionError('check passed on a known-bad input')


def random_bits(rng, count):
    return [int(x) for x in rng.integers(0, 2, count)]


def random_loadings(rng, count):
    return [int(x) for x in rng.integers(2, 13, count)]


# Trellis

def bad_next_state(state, u1, u2):
    return sdm.next_state(state, u1, u2) ^ (u2 << 2)


def check_predecessors(next_state):
    for state in range(16):
        for u1 in range(2):
            for u2 in range(2):
                target = next_state(state, u1, u2)
                assert sdm.predecessor(target, u1, u2) == state
                assert target >> 3 == state & 1


def test_predecessors_invert_next_state():
    check_predecessors(sdm.next_state)


def test_predecessor_check_fails_on_bad_next_state():
    expect_failure(check_predecessors, bad_next_state)


# Encoder termination

def bad_termination_inputs(state, second):
    s0 = state & 1
    s1 = (state >> 1) & 1
    if second:
        return s1, s0
    return s1, s0


def final_state(loadings, bits, termination):
    sections = len(loadings) // 2
    state = 0
    position = 0
    for n in range(sections):
        if n >= sections - 2:
            u1, u2 = termination(state, n == sections - 1)
        else:
            u1, u2 = bits[position], bits[position + 1]
            position += 2
        position += 1 + loadings[2 * n] + loadings[2 * n + 1] - 4
        state = sdm.next_state(state, u1, u2)
    return state


def check_termination(termination):
    rng = np.random.default_rng(11)
    for _ in range(50):
        loadings = random_loadings(rng, 2 * int(rng.integers(4, 40)))
        bits = random_bits(rng, tx.symbol_capacity(loadings))
        assert final_state(loadings, bits, termination) == 0


def test_termination_reaches_state_zero():
    check_termination(sdm.termination_inputs)
    rng = np.random.default_rng(12)
    loadings = random_loadings(rng, 64)
    assert tx.encode_symbol(random_bits(rng, tx.symbol_capacity(loadings)), loadings)[1] == 0


def test_termination_check_fails_on_bad_encoder():
    expect_failure(check_termination, bad_termination_inputs)


# Coset metrics

def check_metrics(i, q):
    # b = 4, s = 128: I parity 0 gives 128 (e -28), parity 1 gives -128 (e 228);
    # Q parity 0 gives -384 (e 84), parity 1 gives -128 (e -172).
    assert sdm.coset_metrics(i, q, 4, 512) == [61, 255, 255, 237]
    assert sdm.coset_metrics(i, q, 4, 512, prior=(0, 1, 3, 2)) == [69, 255, 255, 249]


def test_coset_metrics_by_hand():
    check_metrics(100, -300)


def test_metrics_check_fails_on_swapped_tone():
    expect_failure(check_metrics, -300, 100)


# Noiseless decode

def check_noiseless_symbol(tones, bits):
    records = sdm.demap_symbol(tones, 15)
    decoded = []
    for record in records:
        decoded += sdm.section_bits(record)
    assert decoded == bits
    assert not any(record['unreliable'] for record in records)


def noiseless_symbol(seed, count):
    rng = np.random.default_rng(seed)
    loadings = random_loadings(rng, count)
    bits = random_bits(rng, tx.symbol_capacity(loadings))
    labels, _ = tx.encode_symbol(bits, loadings)
    points = tx.modulate(labels, loadings)
    tones = [(x, y, b, tx.noise_scale(0.3 * tx.axis_step(b), 4.0)) for (x, y), b in zip(points, loadings)]
    return tones, bits, loadings


def test_noiseless_symbol_returns_sent_bits():
    for seed, count in ((21, 8), (22, 30), (23, 256)):
        tones, bits, _ = noiseless_symbol(seed, count)
        check_noiseless_symbol(tones, bits)


def test_noiseless_symbol_check_fails_on_moved_tone():
    tones, bits, loadings = noiseless_symbol(23, 256)
    k = next(n for n, b in enumerate(loadings[:200]) if b >= 6)
    i, q, b, scale = tones[k]
    tones[k] = (-i, q, b, scale)
    expect_failure(check_noiseless_symbol, tones, bits)


def noiseless_stream(seed, parity, depth):
    t = tx.Transmitter(seed, parity, depth)
    rng = np.random.default_rng(seed + 1)
    loadings = random_loadings(rng, 128)
    t.config(sdm.OP_PARITY, parity)
    t.config(sdm.OP_DEPTH, depth)
    t.config(sdm.OP_TONES, 128)
    t.config(sdm.OP_THRESH, 15)
    t.table(loadings, [tx.noise_scale(0.3 * tx.axis_step(b), 4.0) for b in loadings])
    for _ in range(8):
        t.symbol(loadings, [0.0] * 128)
    return t


def check_noiseless_stream(beats, codewords, parity, depth):
    out, cfg_err = sdm.run_beats(beats)
    assert cfg_err == 0
    beats_per_codeword = (sdm.CODEWORD - parity + 3) // 4
    assert len(out) % beats_per_codeword == 0 and out
    fill = 240 * depth
    checked = 0
    for index in range(len(out) // beats_per_codeword):
        chunk = out[index * beats_per_codeword:(index + 1) * beats_per_codeword]
        data = [(word >> (8 * x)) & 0xFF for word, _, _ in chunk for x in range(4)]
        assert [start for _, start, _ in chunk] == [1] + [0] * (beats_per_codeword - 1)
        assert not any(uncorr for _, _, uncorr in chunk)
        sent = codewords[index * sdm.CODEWORD:index * sdm.CODEWORD + sdm.CODEWORD - parity]
        if index * sdm.CODEWORD >= fill:
            assert data[:len(sent)] == sent
            checked += 1
    assert checked > 0


def test_noiseless_stream_returns_sent_bytes():
    for parity, depth in ((16, 2), (8, 1), (0, 1)):
        t = noiseless_stream(31, parity, depth)
        check_noiseless_stream(t.beats, t.codewords, parity, depth)


def test_noiseless_stream_check_fails_on_lost_beat():
    t = noiseless_stream(31, 0, 1)
    first_tone = next(n for n, beat in enumerate(t.beats) if not (beat >> 41) & 1)
    beats = t.beats[:first_tone + 70] + t.beats[first_tone + 71:]
    expect_failure(check_noiseless_stream, beats, t.codewords, 0, 1)


# RS decoder

def corrupt(codeword, errors, erasures, rng):
    positions = rng.permutation(sdm.CODEWORD)
    received = list(codeword)
    flags = [0] * sdm.CODEWORD
    for p in positions[:errors]:
        received[p] ^= int(rng.integers(1, 256))
    for p in positions[errors:errors + erasures]:
        received[p] ^= int(rng.integers(0, 256))
        flags[p] = 1
    return received, flags


def check_rs_corrects(errors, erasures, parity):
    rng = np.random.default_rng(41)
    for _ in range(20):
        codeword = tx.rs_encode([int(x) for x in rng.integers(0, 256, sdm.CODEWORD - parity)], parity)
        assert not any(sdm.syndromes(codeword, parity))
        received, flags = corrupt(codeword, errors, erasures, rng)
        result = sdm.rs_decode_codeword(received, flags, parity)
        assert result['uncorr'] == 0 and result['codeword'] == codeword


def check_rs_flags(errors, erasures, parity):
    rng = np.random.default_rng(42)
    for _ in range(20):
        codeword = tx.rs_encode([int(x) for x in rng.integers(0, 256, sdm.CODEWORD - parity)], parity)
        received, flags = corrupt(codeword, errors, erasures, rng)
        assert sdm.rs_decode_codeword(received, flags, parity)['uncorr'] == 1


def test_rs_corrects_up_to_capability():
    for parity in (2, 8, 16):
        for erasures in range(0, parity + 1, 2):
            check_rs_corrects((parity - erasures) // 2, erasures, parity)


def test_rs_flags_beyond_capability():
    check_rs_flags(9, 0, 16)
    check_rs_flags(5, 0, 8)
    check_rs_flags(0, 17, 16)
    check_rs_flags(8, 2, 16)


def test_rs_checks_fail_on_bad_inputs():
    expect_failure(check_rs_corrects, 9, 0, 16)
    expect_failure(check_rs_flags, 8, 0, 16)


def test_rs_stream_cut_and_format():
    rng = np.random.default_rng(43)
    codeword = tx.rs_encode([int(x) for x in rng.integers(0, 256, 247)], 8)
    results = sdm.rs_decode([(b, 0) for b in codeword * 2 + codeword[:100]], 8)
    assert len(results) == 2
    beats = sdm.format_codeword(results[0])
    assert len(beats) == 62 and beats[0][1] == 1 and beats[-1][0] >> 24 == 0
    assert beats[0][0] == codeword[0] | (codeword[1] << 8) | (codeword[2] << 16) | (codeword[3] << 24)


# Deinterleaver

def bad_interleave(stream, depth, count):
    return [stream[tx.interleaver_source(k, depth) + (k % 16 == 3)] for k in range(count)]


def check_deinterleaver(interleave, depth):
    rng = np.random.default_rng(51)
    count = 3000
    stream = [int(x) for x in rng.integers(0, 256, count + 240 * depth)]
    out = sdm.deinterleave([(b, 0) for b in interleave(stream, depth, count)], depth)
    for k, (byte, erased) in enumerate(out):
        if k - (15 - k % 16) * 16 * depth < 0:
            assert (byte, erased) == (0, 1)
        else:
            assert (byte, erased) == (stream[k], 0)


def test_deinterleaver_inverts_interleaver():
    for depth in (1, 2, 8, 13):
        check_deinterleaver(tx.interleave, depth)


def test_deinterleaver_check_fails_on_bad_interleaver():
    expect_failure(check_deinterleaver, bad_interleave, 2)


# Traceback schedule

def check_schedule(schedule):
    for sections in range(4, 100):
        decisions = [[0] * 16 for _ in range(sections)]
        _, tracebacks = schedule(decisions, [0] * sections)
        regular = [t for t in tracebacks if t[0] == 'regular']
        final = [t for t in tracebacks if t[0] == 'final']
        expected = [k for k in range((sections + 11) // 12) if (k + 2) * 12 <= sections]
        assert [(t[2], t[3]) for t in regular] == [((k + 2) * 12 - 1, k * 12) for k in expected]
        assert len(final) == 1 and final[0][1] == 0 and final[0][2] == sections - 1
        assert final[0][3] == 12 * len(expected)
        assert final[0][2] - final[0][3] + 1 <= 23


def bad_schedule(decisions, bests):
    decoded, tracebacks = sdm.traceback_symbol(decisions, bests)
    if len(decisions) % 12 == 0 and len(decisions) >= 24:
        last = tracebacks[-2]
        tracebacks = tracebacks[:-1] + [('regular', 0, last[2] + 12, last[3] + 12),
                                        ('final', 0, len(decisions) - 1, len(decisions))]
    return decoded, tracebacks


def test_traceback_schedule():
    check_schedule(sdm.traceback_symbol)


def test_schedule_check_fails_on_extra_regular_traceback():
    expect_failure(check_schedule, bad_schedule)


# Reliabilities independent of the gap between symbols

def continuous_run(symbols, gaps, depth, restart=True):
    """Symbols through one stage with gaps of invalid sections, results per symbol."""
    stage = sdm.SovaStage(depth)
    lag = stage.entries - 1
    steps = []
    starts = []
    for sections, gap in zip(symbols, gaps):
        steps += [stage.section(None, False) for _ in range(gap)]
        starts.append(len(steps))
        steps += [stage.section(pair, restart and n == 0) for n, pair in enumerate(sections)]
    steps += [stage.section(None, False) for _ in range(lag)]
    results = []
    for sections, start in zip(symbols, starts):
        acs = steps[start:start + len(sections)]
        decoded, _ = sdm.traceback_symbol([step['decisions'] for step in acs], [step['best'] for step in acs])
        outputs = [steps[start + n + lag]['output'] for n in range(len(sections))]
        results.append(sdm.merge(decoded, outputs))
    return results


def check_gap_independence(restart):
    rng = np.random.default_rng(61)
    for trial in range(12):
        depth = (12, 24, 32)[trial % 3]
        symbols = []
        for _ in range(3):
            sections = []
            for _ in range(int(rng.integers(4, 50))):
                pair = []
                for _ in range(2):
                    metrics = [int(x) for x in rng.integers(40, 256, 4)]
                    metrics[int(rng.integers(0, 4))] = int(rng.integers(0, 40))
                    pair.append(metrics)
                sections.append(tuple(pair))
            symbols.append(sections)
        back_to_back = continuous_run(symbols, [0, 0, 0], depth, restart)
        with_gaps = continuous_run(symbols, [0, 1, 40], depth, restart)
        alone = [[{k: v for k, v in r.items() if k not in ('metrics', 'decisions', 'best')}
                  for r in sdm.sova(sections, depth)] for sections in symbols]
        assert back_to_back == with_gaps == alone


def test_sova_independent_of_gap():
    check_gap_independence(True)


def test_gap_check_fails_without_restart():
    expect_failure(check_gap_independence, False)


# Parser

def check_parser_drops(beats, tones_expected, errors_expected):
    stream = sdm.parse_beats(beats)
    assert [len(s['tones']) for s in stream.symbols] == tones_expected
    assert len(stream.errors) == errors_expected


def parser_stream():
    entries = [tx.table_entry(4, 100)] * 8
    beats = tx.table_beats(entries) + [tx.config_beat(sdm.OP_TONES, 8)]
    symbol = [tx.tone_beat((n, n), (n, -n), int(n == 0)) for n in range(4)]
    return beats + symbol[:2] + [tx.config_beat(sdm.OP_THRESH, 3)] + symbol[2:] + [symbol[1]]


def test_parser_rules():
    check_parser_drops(parser_stream(), [8], 2)
    stream = sdm.parse_beats(parser_stream())
    assert stream.symbols[0]['thresh'] == 0


def test_parser_check_fails_on_missing_beat():
    beats = parser_stream()
    expect_failure(check_parser_drops, beats[:-3] + beats[-2:], [8], 2)


if __name__ == '__main__':
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith('test_') and callable(function):
            try:
                function()
                print('PASS ' + name)
            except AssertionError as error:
                failures += 1
                print('FAIL %s %s' % (name, error))
    sys.exit(1 if failures else 0)
