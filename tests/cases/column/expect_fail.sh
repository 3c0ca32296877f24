#!/bin/sh
# ----------------------------------------------------------------------------
# expect_fail.sh
# A check that must fail with given messages
# ----------------------------------------------------------------------------
# Usage: expect_fail.sh NAME LOG MESSAGE... -- COMMAND...
#
# Runs COMMAND with its output in LOG and passes only when it exits non-zero,
# prints every MESSAGE (a fixed string) and shows no Python traceback. A
# check that cannot run prints none of its messages, so it fails here too.

name=$1
log=$2
shift 2
count=0
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    count=$((count + 1))
    eval "message_$count=\$1"
    shift
done
if [ "$1" != "--" ] || [ $# -lt 2 ] || [ $count -eq 0 ]; then
    echo "FAIL $name: usage: expect_fail.sh NAME LOG MESSAGE... -- COMMAND..."
    exit 1
fi
shift

# Run
"$@" > "$log" 2>&1
status=$?

# Verdict
problems=""
if [ $status -eq 0 ]; then
    problems="the check passed"
fi
if grep -q '^Traceback' "$log"; then
    problems="${problems:+$problems; }the check crashed"
fi
index=1
while [ $index -le $count ]; do
    eval "message=\$message_$index"
    if ! grep -qF -- "$message" "$log"; then
        problems="${problems:+$problems; }no \"$message\""
    fi
    index=$((index + 1))
done
if [ -n "$problems" ]; then
    echo "FAIL $name: exit $status, $problems, see $log"
    exit 1
fi
first=$(grep -F -- "$message_1" "$log" | head -1 | cut -c1-150)
echo "PASS $name: exit $status as expected: $first"
exit 0
