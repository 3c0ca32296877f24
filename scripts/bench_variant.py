#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_variant.py
# Copies of the testbench for the timed-read evidence of release 1.6
# ----------------------------------------------------------------------------
"""Write a copy of a testbench with one change of a named kind.

trace       the locked bench of releases 1.4 and 1.5 with the word trace of
            release 1.6's bench: under +timed_trace it prints each case word
            as it starts, so that a failure can be placed on its word. No
            other line changes.
old-origin  release 1.6's bench with the timed events counted from the
            header again, as in the locked bench: the wait for the timing
            origin is taken out, and nothing else changes. The port-level
            offset check must fail on it at 904.22 ps.

Each change is an exact text replacement that must match exactly once;
the script fails otherwise, and fails if the copy differs from the bench
in other lines than the ones it names.
"""

import argparse
import difflib
import sys

TRACE_OLD = '''      if ($isunknown(script[index]))
        fail($sformatf("case word %0d unreadable", index));
'''
TRACE_NEW = TRACE_OLD + '''      if ($test$plusargs("timed_trace"))
        $display("case word %0d of %s: op %h", index, name, op);
'''

ORIGIN_OLD = '''    wait (timed_headers != headers);
    #(timed_origin_time - $realtime - core_period_sim / 2.0);
    @(posedge core_clk);
    if ($realtime - timed_origin_time > 0.0005 || timed_origin_time - $realtime > 0.0005)
      fail($sformatf("timed read: at %0.3f ns, not on the origin edge at %0.3f ns", $realtime, timed_origin_time));
    repeat (offset + 1) @(posedge core_clk);
'''
ORIGIN_NEW = '''    wait (timed_headers != headers);
    repeat (offset + 1) @(posedge core_clk);
'''

VARIANTS = {
    'trace': [(TRACE_OLD, TRACE_NEW)],
    'old-origin': [(ORIGIN_OLD, ORIGIN_NEW)],
}


def make_variant(text, kind):
    expected_removed = 0
    expected_added = 0
    for old, new in VARIANTS[kind]:
        count = text.count(old)
        if count != 1:
            raise ValueError(f'{kind}: the text to replace occurs {count} times, not once')
        text = text.replace(old, new)
        old_lines = old.splitlines()
        new_lines = new.splitlines()
        expected_removed += len([l for l in old_lines if l not in new_lines])
        expected_added += len([l for l in new_lines if l not in old_lines])
    return text, expected_removed, expected_added


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('kind', choices=sorted(VARIANTS))
    parser.add_argument('--bench', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        with open(args.bench) as f:
            text = f.read()
        copy, removed, added = make_variant(text, args.kind)
    except (OSError, ValueError) as error:
        print(f'bench_variant: {error}', file=sys.stderr)
        return 1
    diff = [l for l in difflib.unified_diff(text.splitlines(), copy.splitlines(), lineterm='', n=0)
            if not l.startswith(('---', '+++', '@@'))]
    minus = sum(1 for l in diff if l.startswith('-'))
    plus = sum(1 for l in diff if l.startswith('+'))
    if (minus, plus) != (removed, added):
        print(f'bench_variant: {args.kind} changed {minus} lines out and {plus} in, '
              f'expected {removed} and {added}', file=sys.stderr)
        return 1
    with open(args.out, 'w') as f:
        f.write(copy)
    print(f'bench_variant: {args.kind} copy of {args.bench} in {args.out}, {minus} lines out, {plus} in')
    return 0


if __name__ == '__main__':
    sys.exit(main())
