#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_sweep.py
# Timed reads of release 1.6's bench over core_clk periods, and the faulty
# copies of dls_regs
# ----------------------------------------------------------------------------
"""Run the built benches of release 1.6's timed-read evidence and judge them.

The benches are simulation binaries, each built from release 1.5's RTL (or
a faulty copy of its dls_regs) with one bench, in BUILD/NAME/bench:

  locked          release 1.5's bench, unchanged
  locked_trace    the same with the word trace (scripts/bench_variant.py)
  corrected       release 1.6's bench (release 1.5's with low_power_fast/tb.patch)
  old_origin      release 1.6's bench with its events counted from the header
  FAULT_locked    locked_trace on the faulty copy FAULT
  FAULT_corrected corrected on the faulty copy FAULT

Parts, each printed as a table:

1. Sweep. The meet case at each listed period on release 1.5's RTL: the
   locked bench's verdict, the corrected bench's verdict, offsets and the
   spread of its admitted request phases, and the two capture-cycle
   copies on the corrected bench, which must fail at the case word and
   with the kind of message that the locked bench gives them at 1017.25
   ps (the column gives the failing word). A point whose ring period is a whole
   number of simulated core periods is marked: its phases can't vary.
2. Faulty copies. Each copy on the meet run and on the alert run: the
   case, word and kind of message with which it fails, for the locked
   bench at 1017.25 ps and the corrected one at 1017.25, 904.22, 850 and
   1100 ps. The corrected bench must give the locked bench's word and kind
   at each.
3. Checks of the correction: the old-origin copy fails the offset check at
   904.22 ps, and at 200 ps, where every request edge falls on a core edge,
   the corrected bench's wait for a header fails with its own message.
4. The corrected bench's runs of the level at 1017.25 ps all pass.

The script exits 1 if any judgement fails, and if any run's log can't be
read as expected: a run that ends without BENCH PASS or BENCH FAIL, a trace
line that doesn't parse, a missing binary or a time-out.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

RING_PERIOD_NS = 20.0
MEET_CASE = '+cases=compact_eco/meet'
MEET_RUN = '+cases=eco/shift,compact_eco/meet'
ALERT_RUN = '+cases=eco/reset,compact_eco/alert'
CAPTURE_FAULTS = ['capture_lost', 'read_consumes']
FAULT_POINTS = ['1.01725', '0.90422', '0.85', '1.1']
TIMEOUT_S = 120

PASS_RE = re.compile(r'^BENCH PASS\s*$')
FAIL_RE = re.compile(r'^BENCH FAIL at\s+[0-9.]+ ns: (.*)$')
WORD_RE = re.compile(r'^case word (\d+) of (\S+): op [0-9a-fA-F]{2}$')
TIMED_RE = re.compile(r'^timed read (\d+): request edge ([0-9.]+) into a core_clk cycle of ([0-9.]+) ns, '
                      r'origin ([0-9.]+) ns$')
OFFSET_RE = re.compile(r'^(dropped request|overrun strobe) in the capture cycle: (\d+) core edges after the origin$')


class RunError(Exception):
    pass


def sweep_points():
    points = [f'{p / 1000:.2f}'.rstrip('0').rstrip('.') for p in range(850, 1101, 10)]
    points += ['0.904', '0.90422', '0.905', '1.01725']
    return sorted(set(points), key=float)


def run(binary, plusargs, log):
    """Run one bench; return (verdict, message, lines). Verdict is PASS or FAIL."""
    if not os.access(binary, os.X_OK):
        raise RunError(f'{binary}: no such bench')
    command = [binary] + plusargs
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise RunError(f'{" ".join(command)}: no end after {TIMEOUT_S} s')
    text = result.stdout + result.stderr
    with open(log, 'w') as f:
        f.write(' '.join(command) + '\n' + text)
    lines = text.splitlines()
    passed = any(PASS_RE.match(l) for l in lines)
    failures = [m.group(1) for m in (FAIL_RE.match(l) for l in lines) if m]
    if passed and not failures:
        if result.returncode != 0:
            raise RunError(f'{log}: BENCH PASS with exit {result.returncode}')
        return 'PASS', '', lines
    if failures:
        return 'FAIL', failures[0], lines
    raise RunError(f'{log}: neither BENCH PASS nor BENCH FAIL (exit {result.returncode})')


def last_word(lines, log):
    words = [WORD_RE.match(l) for l in lines if l.startswith('case word ')]
    if any(w is None for w in words):
        raise RunError(f'{log}: a case word line does not parse')
    if not words:
        raise RunError(f'{log}: no case word traced')
    return f'{words[-1].group(2)}:{words[-1].group(1)}'


def message_kind(message):
    """A message without its figures, and with the counting reference named alike."""
    kind = message.replace('after the header', 'after the origin')
    kind = re.sub(r'\b[0-9a-fA-F]{4}\b', 'H', kind)
    kind = re.sub(r'\b\d+\b', 'N', kind)
    return kind


def timed_lines(lines, log):
    timed = []
    offsets = []
    for line in lines:
        if line.startswith('timed read '):
            m = TIMED_RE.match(line)
            if not m:
                raise RunError(f'{log}: timed read line does not parse: {line}')
            timed.append((float(m.group(2)), float(m.group(3))))
        elif 'in the capture cycle' in line:
            m = OFFSET_RE.match(line)
            if not m:
                raise RunError(f'{log}: capture line does not parse: {line}')
            offsets.append(int(m.group(2)))
    return timed, offsets


def locked_ring(period_sim):
    ratio = RING_PERIOD_NS / period_sim
    return abs(ratio - round(ratio)) < 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--build', required=True, help='folder of the built benches')
    parser.add_argument('--faults', nargs='+', required=True, help='names of the faulty copies')
    parser.add_argument('--design', required=True, help="the level's design file, for its runs")
    parser.add_argument('--origin', type=int, required=True, help="the bench's TIMED_ORIGIN")
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    logs = os.path.join(args.build, 'logs')
    os.makedirs(logs, exist_ok=True)
    problems = []

    def bench(name):
        return os.path.join(args.build, name, 'bench')

    def job(name, plusargs, tag):
        log = os.path.join(logs, f'{tag}.log')
        return (tag, bench(name), plusargs, log)

    jobs = []
    points = sweep_points()
    for p in points:
        jobs.append(job('locked', [MEET_CASE, f'+period_ns={p}'], f'sweep_locked_{p}'))
        jobs.append(job('corrected', [MEET_CASE, '+timed_trace', f'+period_ns={p}'], f'sweep_corrected_{p}'))
        for fault in CAPTURE_FAULTS:
            jobs.append(job(f'{fault}_corrected', [MEET_CASE, '+timed_trace', f'+period_ns={p}'],
                            f'sweep_{fault}_{p}'))
    for fault in args.faults:
        for run_name, run_arg in (('meet', MEET_RUN), ('alert', ALERT_RUN)):
            jobs.append(job(f'{fault}_locked', [run_arg, '+timed_trace', '+period_ns=1.01725'],
                            f'fault_{fault}_{run_name}_locked_1.01725'))
            jobs.append(job(f'{fault}_locked', [run_arg, '+timed_trace', '+period_ns=0.90422'],
                            f'fault_{fault}_{run_name}_locked_0.90422'))
            for p in FAULT_POINTS:
                jobs.append(job(f'{fault}_corrected', [run_arg, '+timed_trace', f'+period_ns={p}'],
                                f'fault_{fault}_{run_name}_corrected_{p}'))
    jobs.append(job('old_origin', [MEET_RUN, '+timed_trace', '+period_ns=0.90422'], 'check_old_origin_0.90422'))
    jobs.append(job('corrected', [MEET_CASE, '+timed_trace', '+period_ns=0.2'], 'check_wait_0.2'))
    with open(args.design) as f:
        design = json.load(f)
    level_runs = design['bench']['plusargs']
    for index, plusargs in enumerate(level_runs):
        jobs.append(job('corrected', plusargs.split() + ['+period_ns=1.01725'], f'level_{index}_1.01725'))
        jobs.append(job('locked', plusargs.split() + ['+period_ns=1.01725'], f'level_locked_{index}_1.01725'))

    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {tag: pool.submit(run, binary, plusargs, log) for tag, binary, plusargs, log in jobs}
        for tag, future in futures.items():
            try:
                results[tag] = future.result()
            except RunError as error:
                problems.append(str(error))
                results[tag] = None
    if problems:
        for p in problems:
            print(f'bench_sweep: {p}')
        print(f'bench_sweep: FAIL, {len(problems)} runs could not be judged')
        return 1

    def log_of(tag):
        return os.path.join(logs, f'{tag}.log')

    # 1. Sweep
    print('1. Meet case (+cases=compact_eco/meet) on release 1.5\'s RTL at each period')
    print()
    print(f'{"given ns":>9} {"run ns":>7}  {"locked":6} {"corrected":9} {"offsets":>9} {"reads":>5} '
          f'{"phases":>12}  {"lost":10} {"consumes":10}  note')
    for p in points:
        locked, _, _ = results[f'sweep_locked_{p}']
        corrected, message, lines = results[f'sweep_corrected_{p}']
        timed, offsets = timed_lines(lines, log_of(f'sweep_corrected_{p}'))
        if not timed:
            problems.append(f'{p} ns: the corrected bench traced no timed read')
            continue
        period_sim = timed[0][1]
        phases = [t[0] for t in timed]
        spread = f'{min(phases):.3f}-{max(phases):.3f}'
        offset_text = ','.join(str(o) for o in sorted(set(offsets))) or '-'
        faults = []
        for fault in CAPTURE_FAULTS:
            tag = f'sweep_{fault}_{p}'
            verdict, fault_message, fault_lines = results[tag]
            # The locked bench's failure of the copy at 1017.25 ps on the meet run
            ref_verdict, ref_message, ref_lines = results[f'fault_{fault}_meet_locked_1.01725']
            ref_where = last_word(ref_lines, log_of(f'fault_{fault}_meet_locked_1.01725')) \
                if ref_verdict == 'FAIL' else 'passes'
            where = last_word(fault_lines, log_of(tag)) if verdict == 'FAIL' else 'passes'
            faults.append(where.split('/')[-1])
            if verdict != 'FAIL':
                problems.append(f'{p} ns: the capture-cycle copy {fault} passes the corrected bench')
            elif where != ref_where or message_kind(fault_message) != message_kind(ref_message):
                problems.append(f'{p} ns: the capture-cycle copy {fault} fails at {where} "{fault_message}", '
                                f'the locked bench at 1017.25 ps at {ref_where} "{ref_message}"')
        note = ''
        if locked_ring(period_sim):
            note = f'ring period = {round(RING_PERIOD_NS / period_sim)} core periods: the phases can\'t vary'
        if corrected != 'PASS':
            problems.append(f'{p} ns: the corrected bench fails: {message}')
            note = (note + '; ' if note else '') + message
        if offsets and set(offsets) != {args.origin}:
            problems.append(f'{p} ns: offsets {offset_text}, not {args.origin}')
        print(f'{float(p) * 1000:9.2f} {period_sim * 1000:7.0f}  {locked:6} {corrected:9} {offset_text:>9} '
              f'{len(timed):5d} {spread:>12}  {faults[0]:10} {faults[1]:10}  {note}')
    print()

    # 2. Faulty copies
    print('2. Faulty copies of dls_regs: failing case word and message kind')
    print()
    for run_name in ('meet', 'alert'):
        print(f'{run_name} run ({MEET_RUN if run_name == "meet" else ALERT_RUN}):')
        for fault in args.faults:
            reference_tag = f'fault_{fault}_{run_name}_locked_1.01725'
            ref_verdict, ref_message, ref_lines = results[reference_tag]
            ref_where = last_word(ref_lines, log_of(reference_tag)) if ref_verdict == 'FAIL' else 'passes'
            ref_kind = message_kind(ref_message)
            cells = []
            for p in FAULT_POINTS:
                tag = f'fault_{fault}_{run_name}_corrected_{p}'
                verdict, message, lines = results[tag]
                where = last_word(lines, log_of(tag)) if verdict == 'FAIL' else 'passes'
                same = where == ref_where and message_kind(message) == ref_kind
                if not same:
                    problems.append(f'{fault}, {run_name} run, {p} ns: the corrected bench gives {where} "{message}", '
                                    f'the locked bench at 1017.25 ps {ref_where} "{ref_message}"')
                cells.append(f'{float(p) * 1000:.2f}: {where}{"" if same else " DIFFERS"}')
            tag = f'fault_{fault}_{run_name}_locked_0.90422'
            verdict, message, lines = results[tag]
            locked_904 = last_word(lines, log_of(tag)) if verdict == 'FAIL' else 'passes'
            print(f'  {fault:16} locked 1017.25: {ref_where:22} {ref_message or "-"}')
            print(f'  {"":16} corrected {"; ".join(cells)}')
            print(f'  {"":16} locked 904.22: {locked_904} {message or "-"}')
        print()

    # 3. Checks of the correction
    print('3. Checks of the correction')
    verdict, message, lines = results['check_old_origin_0.90422']
    print(f'  old origin at 904.22 ps: {verdict} {message}')
    if verdict != 'FAIL' or not message.startswith('capture offset '):
        problems.append('the offset check did not fail on the old-origin copy at 904.22 ps')
    verdict, message, lines = results['check_wait_0.2']
    print(f'  corrected bench at 200 ps: {verdict} {message}')
    if verdict != 'FAIL' or not message.startswith('timed read: no header in '):
        problems.append('the wait for a header did not fail at 200 ps')
    print()

    # 4. The level's runs at 1017.25 ps
    print("4. The level's runs at 1017.25 ps on release 1.5's RTL")
    passed = 0
    for index, plusargs in enumerate(level_runs):
        verdict, message, _ = results[f'level_{index}_1.01725']
        locked, locked_message, _ = results[f'level_locked_{index}_1.01725']
        print(f'  {plusargs:38} corrected {verdict}  locked {locked} {message}')
        passed += verdict == 'PASS'
        if verdict != 'PASS':
            problems.append(f'{plusargs} at 1017.25 ps: {message}')
    print(f'  {passed} of {len(level_runs)} pass with the corrected bench')
    print()

    if problems:
        for p in problems:
            print(f'bench_sweep: {p}')
        print(f'bench_sweep: FAIL, {len(problems)} problems')
        return 1
    print('bench_sweep: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
