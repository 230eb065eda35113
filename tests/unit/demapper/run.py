#!/usr/bin/env python3
"""Unit bench of the demapper against the reference model, with forced faults
that must trip the RTL's assertions."""
import argparse
import pathlib
import subprocess
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / 'model'))
import sdm_model as model  # noqa: E402
import sdm_transmitter as transmitter  # noqa: E402

DRAIN_STEPS = 320
SOURCES = ['sdm_demapper', 'sdm_coset_metrics', 'sdm_axis_point', 'sdm_sova_stage', 'sdm_subset_metrics',
           'sdm_acs', 'sdm_reliability_registers', 'sdm_traceback', 'sdm_read_capture', 'sdm_tone_window',
           'sdm_slicer', 'sdm_reorder', 'sdm_regfile_64x64', 'sdm_regfile_128x64']
MACRO_MODELS = ['fakeregfile_64x64', 'fakeregfile_128x64']
BURST = [46, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 94, 8, 8, 8, 8, 70, 70, 8, 8]


# stimulus

def symbol_tones(rng, loadings, kind):
    """(i, q, bits, scale) of every tone of a symbol."""
    if kind == 'random':
        return [(int(rng.integers(-512, 512)), int(rng.integers(-512, 512)), b,
                 int(rng.integers(0, 1 << 15))) for b in loadings]
    if kind == 'extreme':
        values = [-512, 511, -1, 0, 255, -256, -255]
        return [(int(rng.choice(values)), int(rng.choice(values)), b, 0x7FFF) for b in loadings]
    bits = [int(x) for x in rng.integers(0, 2, transmitter.symbol_capacity(loadings))]
    labels, _ = transmitter.encode_symbol(bits, loadings)
    points = transmitter.modulate(labels, loadings)
    sigmas = [transmitter.axis_step(b) * float(rng.choice([0.2, 0.45, 0.7, 1.0])) for b in loadings]
    scales = [transmitter.noise_scale(sigma, float(rng.choice([0.5, 1.0, 2.0]))) for sigma in sigmas]
    received = transmitter.receive(points, sigmas, rng)
    return [(i, q, b, s) for (i, q), b, s in zip(received, loadings, scales)]


def make_case(directory, depth, seed, symbols, lengths=(8, 24, 48, 96, 200), sequence=None,
              drains=(0, 0, 2, 40, 320), gap=0.0, kind='coded', loading=None):
    """Write the step stimulus and the model's section records; returns the section count."""
    rng = np.random.default_rng(seed)
    steps = []
    expect = []
    for index in range(symbols):
        count = sequence[index % len(sequence)] if sequence else int(rng.choice(lengths))
        loadings = [loading] * count if loading else [int(x) for x in rng.integers(2, 13, count)]
        tone_kind = str(rng.choice(['coded', 'coded', 'random', 'extreme'])) if kind == 'mixed' else kind
        tones = symbol_tones(rng, loadings, tone_kind)
        thresh = int(rng.integers(0, 16))
        expect += model.demap_symbol(tones, thresh, depth)
        sections = count // 2
        for t, (i, q, bits, scale) in enumerate(tones):
            steps.append((1, int(t == 0), int(t == count - 1), int(t // 2 >= sections - 2), t % 2,
                          i, q, bits, scale, thresh))
        drain = DRAIN_STEPS if index == symbols - 1 else int(rng.choice(drains))
        for d in range(drain):
            steps.append((0, 0, 0, 0, d % 2, int(rng.integers(-512, 512)), int(rng.integers(-512, 512)),
                          int(rng.integers(0, 16)), int(rng.integers(0, 1 << 15)), int(rng.integers(0, 16))))

    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / 'stimulus.txt', 'w') as out:
        for valid, start, last, term, half, i, q, bits, scale, thresh in steps:
            idle = 0
            while gap and rng.random() < gap:
                idle += 1
            out.write('%d %d %d %d %d %d %d %d %d %d %d\n'
                      % (idle, valid, start, last, term, half, i & 0x3FF, q & 0x3FF, bits, scale, thresh))
    with open(directory / 'expect.txt', 'w') as out:
        for r in expect:
            out.write('%d %d %d %d %d %d %d %d %d %d\n'
                      % (r['u1'], r['u2'], r['u3'], r['bits_a'], r['bits_b'], r['uncoded_a'],
                         r['uncoded_b'], r['term'], r['last'], r['unreliable']))
    return len(expect)


def compare(directory, log):
    """Mismatches between the model's and the bench's section records, and errors in the log."""
    expect = (directory / 'expect.txt').read_text().splitlines()
    got = (directory / 'got.txt').read_text().splitlines()
    problems = ['%s' % line.strip() for line in log.splitlines() if 'Error' in line][:2]
    if len(got) != len(expect):
        problems.append('%d sections out, %d expected' % (len(got), len(expect)))
    for n, (a, b) in enumerate(zip(expect, got)):
        if a != b:
            problems.append('section %d: expected %s, got %s' % (n, a, b))
            break
    return problems


# runner

class Runner:
    def __init__(self, work):
        self.work = work
        self.passed = 0
        self.failed = 0
        self.figures = {}

    def build(self, depth, fault=None):
        name = 'obj_%d%s' % (depth, '_' + fault.lower() if fault else '')
        binary = self.work / name / 'tb_demapper'
        sources = [str(ROOT / 'rtl' / (s + '.sv')) for s in SOURCES]
        sources += [str(ROOT / 'tb' / 'models' / (m + '.v')) for m in MACRO_MODELS]
        command = ['verilator', '--binary', '--timing', '--assert', '-j', '4', '-Wno-fatal', '-Wno-lint',
                   '-Wno-style', '-GRELIABILITY_DEPTH=%d' % depth, '--top-module', 'tb_demapper',
                   '--Mdir', str(self.work / name), '-o', 'tb_demapper']
        if fault:
            command.append('-D' + fault)
        subprocess.run(command + sources + [str(HERE / 'tb_demapper.sv')], check=True,
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        return binary

    def simulate(self, binary, directory):
        result = subprocess.run([str(binary), '+dir=%s' % directory], capture_output=True, text=True)
        return result.stdout + result.stderr

    def record(self, name, problems, note=''):
        if problems:
            self.failed += 1
            print('FAIL %s: %s' % (name, '; '.join(problems[:3])))
        else:
            self.passed += 1
            print('pass %s %s' % (name, note))

    def case(self, binary, depth, name, **options):
        directory = self.work / 'cases' / ('d%d_%s' % (depth, name))
        sections = make_case(directory, depth, **options)
        log = self.simulate(binary, directory)
        figures = {}
        for line in log.splitlines():
            if line.startswith('FIGURE '):
                words = line.split()
                figures[words[1]] = [int(x) for x in words[2:]]
        for key, values in figures.items():
            best = self.figures.setdefault((depth, key), values)
            self.figures[(depth, key)] = [max(a, b) for a, b in zip(best, values)]
        self.record('d%d_%s' % (depth, name), compare(directory, log), '(%d sections)' % sections)
        return directory


def cases(run, depth, quick):
    binary = run.build(depth)
    run.case(binary, depth, 'back_to_back', seed=2, symbols=10, lengths=(24, 48, 96, 200), drains=(0,),
             kind='mixed')
    run.case(binary, depth, 'drained', seed=3, symbols=8, lengths=(24, 48, 96), drains=(2, 40, 320),
             kind='mixed')
    run.case(binary, depth, 'short8', seed=4, symbols=40, lengths=(8,), drains=(0,))
    run.case(binary, depth, 'short24', seed=5, symbols=20, lengths=(24,), drains=(0, 2))
    run.case(binary, depth, 'burst', seed=7, symbols=40, sequence=BURST, drains=(0,))
    run.case(binary, depth, 'gaps', seed=8, symbols=10, lengths=(8, 24, 46, 96), drains=(0, 2, 40),
             gap=0.4, kind='mixed')
    if quick:
        return
    run.case(binary, depth, 'short_mix', seed=6, symbols=30, lengths=(8, 24), drains=(0, 0, 2), kind='mixed')
    run.case(binary, depth, 'long', seed=9, symbols=2, lengths=(2000,), drains=(0, 320))
    run.case(binary, depth, 'random', seed=10, symbols=12, lengths=(8, 22, 26, 46, 70), drains=(0, 2),
             kind='random')
    run.case(binary, depth, 'extreme', seed=11, symbols=12, lengths=(8, 22, 26, 46, 70), drains=(0, 2),
             kind='extreme')
    for bits in range(2, 13):
        run.case(binary, depth, 'loading%d' % bits, seed=20 + bits, symbols=6, lengths=(8, 24, 58, 94),
                 drains=(0, 2, 40), loading=bits)


def faults(run):
    """Each forced fault must end the run with its own assertion."""
    expected = {
        'FAULT_QUEUE': 'traceback request queue overflow',
        'FAULT_REORDER': 'reorder buffer overflow',
        'FAULT_LATE': 'steps old, read at 160',
        'FAULT_COLLISION': 'window read meets a write',
        'FAULT_SPACING': 'sections presented in two consecutive steps',
        'FAULT_HALF': 'out of step with the window address',
    }
    for fault, message in expected.items():
        binary = run.build(24, fault)
        directory = run.work / 'cases' / fault.lower()
        if fault == 'FAULT_LATE':
            make_case(directory, 24, seed=3, symbols=1, lengths=(46,))
        else:
            make_case(directory, 24, seed=3, symbols=12, sequence=[46, 8, 8, 8, 8, 8, 8, 8, 94, 70, 70, 8],
                      drains=(0,))
        log = run.simulate(binary, directory)
        run.record(fault.lower(), [] if message in log else ['assertion "%s" did not fire' % message])

    # the comparison itself must catch a wrong record
    directory = run.work / 'cases' / 'd24_burst'
    lines = (directory / 'expect.txt').read_text().splitlines()
    fields = lines[5].split()
    fields[5] = str(int(fields[5]) ^ 1)
    lines[5] = ' '.join(fields)
    (directory / 'expect_bad.txt').write_text('\n'.join(lines) + '\n')
    (directory / 'expect.txt').rename(directory / 'expect_good.txt')
    (directory / 'expect_bad.txt').rename(directory / 'expect.txt')
    caught = compare(directory, '')
    (directory / 'expect.txt').rename(directory / 'expect_bad.txt')
    (directory / 'expect_good.txt').rename(directory / 'expect.txt')
    run.record('wrong_record_caught', [] if caught else ['a corrupted record passed'])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', default=str(ROOT / 'build' / 'demapper' / 'unit'))
    parser.add_argument('--depths', default='12,24,32')
    parser.add_argument('--quick', action='store_true', help='six cases per depth')
    args = parser.parse_args()

    run = Runner(pathlib.Path(args.work))
    run.work.mkdir(parents=True, exist_ok=True)
    depths = [int(x) for x in args.depths.split(',')]
    for depth in depths:
        cases(run, depth, args.quick)
    if 24 in depths:
        faults(run)

    for (depth, key), values in sorted(run.figures.items()):
        print('figure d%d %s %s' % (depth, key, ' '.join(str(v) for v in values)))
    print('%d passed, %d failed' % (run.passed, run.failed))
    return 1 if run.failed else 0


if __name__ == '__main__':
    sys.exit(main())
