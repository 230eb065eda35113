#!/usr/bin/env python3
"""Unit benches of the back end: packer, deinterleaver, GF arithmetic, RS
decoder and the whole back end, against the reference model."""
import argparse
import pathlib
import random
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))
import cases  # noqa: E402

RTL = ROOT / 'rtl'
MODELS = ROOT / 'tb' / 'models'
RS_FILES = ['sdm_rs_decoder', 'sdm_rs_syndromes', 'sdm_rs_berlekamp', 'sdm_rs_chien_forney',
            'sdm_rs_buffer', 'sdm_rs_output', 'sdm_gf_mul', 'sdm_gf_inv', 'sdm_gf_scale',
            'sdm_ram_256x32']
BENCHES = {
    'tb_packer': ['sdm_packer'],
    'tb_deinterleaver': ['sdm_deinterleaver', 'sdm_ram_2048x39'],
    'tb_gf': ['sdm_gf_mul', 'sdm_gf_inv'],
    'tb_rs': RS_FILES,
    'tb_backend': ['sdm_backend', 'sdm_packer', 'sdm_deinterleaver', 'sdm_ram_2048x39'] + RS_FILES,
}


class Runner:
    def __init__(self, work, rtl):
        self.work = work
        self.rtl = rtl
        self.passed = 0
        self.failed = 0

    def build(self, bench):
        sources = [str(self.rtl / (name + '.sv')) for name in BENCHES[bench]]
        sources += [str(MODELS / (name.replace('sdm_ram', 'fakeram7') + '.v'))
                    for name in BENCHES[bench] if name.startswith('sdm_ram')]
        subprocess.run(['verilator', '--binary', '--timing', '--assert', '-j', '4', '-Wno-fatal',
                        '--top-module', bench, '-Mdir', str(self.work / ('obj_' + bench)),
                        '-o', bench] + sources + [str(HERE / (bench + '.sv'))],
                       check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)

    def simulate(self, bench, args):
        result = subprocess.run([str(self.work / ('obj_' + bench) / bench)] + args,
                                capture_output=True, text=True, cwd=self.work)
        text = result.stdout + result.stderr
        ok = result.returncode == 0 and 'Error' not in text and 'TIMEOUT' not in text
        return ok, text

    def record(self, name, errors):
        if errors:
            self.failed += 1
            print('FAIL %s: %s' % (name, '; '.join(errors[:3])))
        else:
            self.passed += 1
            print('pass %s' % name)

    def path(self, name):
        return str(self.work / name)


def read_stream(path):
    with open(path) as f:
        return [(int(b, 16), int(e)) for b, e in (line.split() for line in f)]


def packer(run, seeds):
    run.build('tb_packer')
    for seed in range(1, seeds + 1):
        rng = random.Random(seed)
        if seed % 4 == 0:
            # every pair of loadings, four sections each
            records = []
            for a in range(2, 13):
                for b in range(2, 13):
                    for s in range(4):
                        r = cases.random_section(rng, int(s >= 2), int(s == 3), 0.3)
                        r.update(bits_a=a, bits_b=b, uncoded_a=rng.randrange(1 << (a - 2)),
                                 uncoded_b=rng.randrange(1 << (b - 2)))
                        records.append(r)
        else:
            records = cases.random_symbols(rng, 40, unreliable_rate=0.2)
        cases.write_sections(run.path('packer_sections.txt'), records)
        gap = [0, 10, 50][seed % 3]
        idle = [0, 20, 60][(seed // 3) % 3]
        ok, text = run.simulate('tb_packer', ['+sections=packer_sections.txt',
                                              '+out=packer_out.txt', '+seed=%d' % seed,
                                              '+gap=%d' % gap, '+idle=%d' % idle])
        errors = [] if ok else ['simulator: ' + text[-300:]]
        if ok:
            got = read_stream(run.path('packer_out.txt'))
            want = cases.model.pack(records)
            if got != want:
                first = next((n for n, (g, w) in enumerate(zip(got, want)) if g != w),
                             min(len(got), len(want)))
                errors.append('byte %d differs (%d bytes, %d expected)' % (first, len(got), len(want)))
        run.record('packer seed %d (%d sections)' % (seed, len(records)), errors)


def deinterleaver(run, steps):
    run.build('tb_deinterleaver')
    for depth in (1, 2, 16, 127, 128):
        for full in (0, 1):
            ok, text = run.simulate('tb_deinterleaver', [
                '+first=%d' % depth, '+steps=%d' % steps, '+full=%d' % full,
                '+seed=%d' % (depth + 7 * full), '+out=deint_out.txt', '+in=deint_in.txt'])
            errors = [] if ok and 'PASS' in text else ['bench: ' + text[-300:]]
            if not errors:
                got = read_stream(run.path('deint_out.txt'))
                want = cases.model.deinterleave(read_stream(run.path('deint_in.txt')), depth)
                if got != want:
                    errors.append('differs from the model')
            run.record('deinterleaver D=%d %s' % (depth, 'full rate' if full else 'random'), errors)
    # the write buffer assertion at every depth, two bytes in every step
    ok, text = run.simulate('tb_deinterleaver', ['+first=1', '+last=128', '+steps=34000', '+full=1'])
    run.record('deinterleaver D=1..128 full rate', [] if ok and 'PASS' in text else [text[-300:]])


def gf(run):
    run.build('tb_gf')
    ok, text = run.simulate('tb_gf', [])
    run.record('GF multiply and inverse, exhaustive', [] if ok and 'GF PASS' in text else [text[-300:]])


def rs_run(run, words, parity, stall, step, two, seed):
    stream = []
    for word, flags, _ in words:
        stream += list(zip(word, flags))
    cases.write_bytes(run.path('rs_in.txt'), stream)
    ok, text = run.simulate('tb_rs', ['+bytes=rs_in.txt', '+out=rs_out.txt', '+parity=%d' % parity,
                                      '+stall=%d' % stall, '+step=%d' % step, '+two=%d' % two,
                                      '+seed=%d' % seed])
    if not ok:
        return ['simulator: ' + text[-300:]], [], -1
    results = cases.model.rs_decode(stream, parity)
    errors = cases.compare_beats(cases.read_beats(run.path('rs_out.txt')), cases.beats_of(results))
    low = int(text.split('back_room_low')[1].split()[0])
    return errors, results, low


def rs(run, seeds, count):
    run.build('tb_rs')
    totals = {}
    miscorrected = 0
    stalled = 0
    for parity in (0, 2, 4, 6, 8, 10, 12, 14, 16):
        for seed in range(seeds):
            rng = random.Random(1000 * parity + seed)
            words = cases.codeword_mix(rng, parity, count)
            stall = [1, 2, 0][seed % 3]
            step, two = [(100, 100), (80, 60), (100, 100)][seed % 3]
            errors, results, low = rs_run(run, words, parity, stall, step, two, seed)
            for result, (_, _, sent) in zip(results, words):
                totals[result['status']] = totals.get(result['status'], 0) + 1
                if result['status'] == 'corrected' and result['codeword'] != sent:
                    miscorrected += 1
            stalled += low > 0
            run.record('RS R=%d seed %d out_ready mode %d' % (parity, seed, stall), errors)
    print('codewords by model outcome: %s, miscorrections %d, runs with back_room low %d'
          % (totals, miscorrected, stalled))

    # Two bytes in every cycle into a blocked output: the input must stop
    # with every byte kept
    for parity in (2, 16):
        rng = random.Random(31 + parity)
        words = cases.codeword_mix(rng, parity, 40)
        errors, _, low = rs_run(run, words, parity, 3, 100, 100, 9)
        if not low:
            errors = ['back_room never fell'] + errors
        run.record('RS R=%d two bytes every cycle, output blocked' % parity, errors)

    # Two bytes in every cycle, output always ready, hardest codewords back to
    # back: back_room must never fall
    for parity in (2, 8, 16):
        rng = random.Random(77 + parity)
        words = []
        for n in range(30):
            data = [rng.randrange(256) for _ in range(255 - parity)]
            word = cases.rs_encode(data, parity)
            kind = n % 4
            if kind == 0:
                w, f = cases.corrupt(word, rng, 0, parity)
            elif kind == 1:
                w, f = cases.corrupt(word, rng, parity // 2, 0)
            else:
                # a burst: every root in consecutive positions, early or late
                start = rng.randrange(0, 20) if kind == 2 else 255 - parity - 2 - rng.randrange(20)
                w, f = list(word), [0] * 255
                for i in range(start, start + parity):
                    w[i] ^= rng.randrange(1, 256)
                    f[i] = 1
            words.append((w, f, word))
        errors, _, low = rs_run(run, words, parity, 0, 100, 100, 5)
        if low:
            errors = ['back_room low in %d cycles' % low] + errors
        run.record('RS R=%d two bytes every cycle' % parity, errors)


def backend(run, scale):
    run.build('tb_backend')
    plans = [(16, 1, 0), (16, 2, 1), (8, 1, 2), (2, 2, 3), (0, 1, 4), (16, 16, 5), (4, 3, 6),
             (12, 1, 7), (16, 128, 8), (6, 127, 9), (14, 5, 10), (10, 1, 11)]
    stalled = 0
    for parity, depth, seed in plans:
        rng = random.Random(seed)
        count = 240 * depth // 255 + 30 * scale
        stream = []
        for word, _, _ in cases.codeword_mix(rng, parity, count):
            stream += word
        packed = cases.interleave_for(stream, depth, len(stream))
        records = cases.sections_carrying(rng, packed, unreliable_rate=0.01,
                                          loading=12 if seed % 3 == 0 else None)
        cases.write_sections(run.path('backend_sections.txt'), records)
        step, section, stall = [(100, 100, 0), (90, 70, 1), (80, 90, 2)][seed % 3]
        ok, text = run.simulate('tb_backend', [
            '+sections=backend_sections.txt', '+out=backend_out.txt', '+parity=%d' % parity,
            '+depth=%d' % depth, '+seed=%d' % seed, '+step=%d' % step, '+section=%d' % section,
            '+stall=%d' % stall])
        errors = [] if ok else ['simulator: ' + text[-300:]]
        if ok:
            stalled += int(text.split('back_room_low')[1].split()[0]) > 0
            deinterleaved = cases.model.deinterleave(cases.model.pack(records), depth)
            want = cases.beats_of(cases.model.rs_decode(deinterleaved, parity))
            errors = cases.compare_beats(cases.read_beats(run.path('backend_out.txt')), want)
        run.record('backend R=%d D=%d seed %d' % (parity, depth, seed), errors)
    print('back end runs with back_room low: %d' % stalled)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--work', default=str(ROOT / 'build' / 'backend_unit'))
    parser.add_argument('--long', action='store_true', help='more seeds and codewords')
    parser.add_argument('--rtl', default=str(RTL), help='RTL folder, for a modified copy')
    parser.add_argument('benches', nargs='*',
                        default=['gf', 'packer', 'deinterleaver', 'rs', 'backend'])
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    run = Runner(work, pathlib.Path(args.rtl).resolve())
    scale = 4 if args.long else 1
    for bench in args.benches:
        if bench == 'gf':
            gf(run)
        elif bench == 'packer':
            packer(run, 40 * scale)
        elif bench == 'deinterleaver':
            deinterleaver(run, 40000)
        elif bench == 'rs':
            rs(run, 3 * scale, 40)
        elif bench == 'backend':
            backend(run, scale)
    print('%d passed, %d failed' % (run.passed, run.failed))
    return 1 if run.failed else 0


if __name__ == '__main__':
    sys.exit(main())
