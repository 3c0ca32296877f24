#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Landing checks, each step counted
# ----------------------------------------------------------------------------
# Run from the repository root by 'make ci'. Every step runs; the script
# fails if any step fails.

set -u
threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -40 "$log_dir/$name.log"
    fi
    grep -E "^(PASS|FAIL|SIGNOFF|figures:)" "$log_dir/$name.log" | tail -12 || true
}

# A step that runs beside the others, on a core of its own; collect
# waits for each and counts it like any other step. A step that leaves
# no verdict fails.
bg_pids=()
bg_names=()
step_bg() {
    local name=$1
    shift
    rm -f "$log_dir/$name.verdict"
    (
        start=$SECONDS
        if "$@" > "$log_dir/$name.log" 2>&1; then
            echo "PASS $name ($((SECONDS - start)) s, in the background)"
        else
            echo "FAIL $name ($((SECONDS - start)) s, in the background)"
        fi > "$log_dir/$name.verdict"
    ) &
    bg_pids+=($!)
    bg_names+=("$name")
}

collect() {
    local index name verdict
    for index in "${!bg_pids[@]}"; do
        wait "${bg_pids[$index]}"
        name=${bg_names[$index]}
        echo "=== $name"
        verdict=$(cat "$log_dir/$name.verdict" 2>/dev/null || true)
        if [[ $verdict == PASS* ]]; then
            passed=$((passed + 1))
            echo "$verdict"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "${verdict:-FAIL $name (no verdict)}"
            tail -40 "$log_dir/$name.log"
        fi
        grep -E "^(PASS|FAIL|SIGNOFF|figures:)" "$log_dir/$name.log" | tail -12 || true
    done
}

# Model and cases
step model python3 -m pytest -q model

# Function: lock, design, bench, coverage, mutants
step function signoff run signoff/enfield_dls.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci

# Release 1.1: patched copy, then lock, design, bench, coverage, mutants
step eco-sources make eco-sources
step eco-function signoff run signoff/enfield_dls_eco.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci-eco

# Release 1.2, the speed grade: lock, design and bench of its configuration
step fast-function signoff run signoff/enfield_dls_fast.toml --only lock,design,bench \
    --out build/signoff-ci-fast

# Proofs that the two surviving mutants change no output. Each takes a
# single core for several minutes, so both run beside the steps below.
step_bg mutant-proof make mutant-proof
step_bg eco-mutant-proof make eco-mutant-proof

# Flow through global placement, with its own checks
step place make place THREADS="$threads"
step placed make check-placed THREADS="$threads"
step floorplan make check-floorplan THREADS="$threads"
step early signoff run signoff/enfield_dls.toml --early build/flow/2_place.def --out build/signoff-early

# Release 1.2 through global placement: constraints and taps, and the
# placed netlist against release 1.1's RTL
step fast-place make fast-place THREADS="$threads"
step fast-early make fast-early THREADS="$threads"
step fast-equivalence make fast-equivalence THREADS="$threads"

# Release 1.3, the compact derivative: lock, design and bench of its
# configuration, its flow through global placement with the placed-design,
# floorplan and spare-cell checks, --early on its placed DEF (beside the
# steps below) and the placed netlist against release 1.1's RTL
step compact-function signoff run signoff/enfield_dls_compact.toml --only lock,design,bench \
    --out build/signoff-ci-compact
step compact-place make compact-place THREADS="$threads"
step_bg compact-early make compact-early THREADS="$threads"
step compact-placed make compact-check-placed THREADS="$threads"
step compact-floorplan make compact-check-floorplan THREADS="$threads"
step compact-equivalence make compact-equivalence THREADS="$threads"

# Release 1.4, the metal-only change on release 1.3: its patched copy,
# then lock, design and bench of its configuration
step compact-eco-sources make compact-eco-sources
step compact-eco-function signoff run signoff/enfield_dls_compact_eco.toml --only lock,design,bench \
    --out build/signoff-ci-compact-eco

# Release 1.5, the low-power macro: its patched copy, lock, design and
# bench of its configuration, its flow through global placement with the
# placed-design, floorplan and spare-cell checks, --early on its placed DEF
# (beside the steps below) and the placed netlist against the level's RTL
step low-power-sources make low-power-sources
step low-power-function signoff run signoff/enfield_dls_low_power.toml --only lock,design,bench \
    --out build/signoff-ci-low-power
step low-power-place make low-power-place THREADS="$threads"
step_bg low-power-early make low-power-early THREADS="$threads"
step low-power-placed make low-power-check-placed THREADS="$threads"
step low-power-floorplan make low-power-check-floorplan THREADS="$threads"
step low-power-equivalence make low-power-equivalence THREADS="$threads"

# Release 1.6, release 1.5 at 1105.92 MHz: its bench (release 1.5's with
# the level's timed-read correction), lock, design and bench of its
# configuration (the bench at 904.22 ps), the timed-read sweep with the
# faulty copies of dls_regs, its flow through global placement with the
# placed-design, floorplan and spare-cell checks, --early on its placed
# DEF (beside the steps below) and the placed netlist against release
# 1.5's RTL
step low-power-fast-sources make low-power-fast-sources
step low-power-fast-function signoff run signoff/enfield_dls_low_power_fast.toml --only lock,design,bench \
    --out build/signoff-ci-low-power-fast
step low-power-fast-bench-sweep make low-power-fast-bench-sweep THREADS="$threads"
step low-power-fast-place make low-power-fast-place THREADS="$threads"
step_bg low-power-fast-early make low-power-fast-early THREADS="$threads"
step low-power-fast-placed make low-power-fast-check-placed THREADS="$threads"
step low-power-fast-floorplan make low-power-fast-check-floorplan THREADS="$threads"
step low-power-fast-equivalence make low-power-fast-equivalence THREADS="$threads"

# Release 1.7, the column macro: lock, design and bench of its
# configuration (release 1.6's bench at 1017.25 ps), its flow through
# global placement with the placed-design, floorplan (column form) and
# spare-cell checks, --early on its placed DEF (beside the steps below)
# and the placed netlist against release 1.5's RTL
step column-function signoff run signoff/enfield_dls_column.toml --only lock,design,bench \
    --out build/signoff-ci-column
step column-place make column-place THREADS="$threads"
step_bg column-early make column-early THREADS="$threads"
step column-placed make column-check-placed THREADS="$threads"
step column-floorplan make column-check-floorplan THREADS="$threads"
step column-equivalence make column-equivalence THREADS="$threads"

# Equivalence, scan shift and four-state reset
step equivalence make equivalence THREADS="$threads"
step scan make scan-check THREADS="$threads"
step reset make reset-check THREADS="$threads"

# The steps that ran in the background
collect

# Verdict
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
