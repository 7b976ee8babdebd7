#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation of the top level
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/fourstate
bad=""
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --bad) bad=$2; shift 2 ;;
        *) echo "usage: run.sh [--out DIR] [--bad fill_tready|ring_out_valid]"; exit 2 ;;
    esac
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
mkdir -p "$out"
files=$(python3 flow/common/design_files.py design.json)
test -n "$files"

# A negative run holds one output register through its reset, on a copy of
# the RTL file, and must then be caught.
if [ -n "$bad" ]; then
    case $bad in
        fill_tready)
            source_file=rtl/fm_load.sv
            pattern='fill_tready <= 1'"'"'b0;'
            replacement='fill_tready <= fill_tready;' ;;
        ring_out_valid)
            source_file=rtl/fm_ring.sv
            pattern='stage_valid\[STAGES-1\] <= 1'"'"'b0;'
            replacement='stage_valid[STAGES-1] <= stage_valid[STAGES-1];' ;;
        *) echo "fourstate: unknown negative case $bad"; exit 2 ;;
    esac
    mkdir -p "$out/bad"
    copy=$out/bad/$(basename "$source_file")
    sed "s/$pattern/$replacement/" "$source_file" > "$copy"
    changed=$(diff "$source_file" "$copy" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "fourstate: negative case $bad changed $changed lines of $source_file, expected 1"
        exit 1
    fi
    files=${files/$source_file/$copy}
fi

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
# Icarus starts every register and memory at X. The clock gate comes from the
# kit's cell model, whose unsupported specify paths Icarus skips with a
# warning.
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
    echo "fourstate: no cell model $cells"
    exit 1
fi

log=$out/fourstate.log
status=0
timeout 600 iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
    $files "$cells" tests/fourstate/fourstate_tb.sv \
    > "$out/compile.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
    grep -v "sorry: " "$out/compile.log" | tail -n 20
    echo "fourstate: compile failed (exit $status), log $out/compile.log"
    exit 1
fi

timeout 300 vvp -n "$out/fourstate.vvp" > "$log" 2>&1 || status=$?
grep "^FOURSTATE" "$log" || true

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Pass needs the pass line, no failure line and no assertion message
passed=0
if [ $status -eq 0 ] && grep -q "^FOURSTATE PASS$" "$log" \
    && ! grep -q "FOURSTATE FAIL" "$log" && ! grep -qE "^(ERROR|FATAL)" "$log"; then
    passed=1
fi
[ $status -eq 124 ] && echo "fourstate: simulation timed out"

if [ -z "$bad" ]; then
    if [ $passed -eq 1 ]; then
        echo "fourstate: PASS, log $log"
        exit 0
    fi
    echo "fourstate: FAIL (exit $status), log $log"
    exit 1
fi

if [ $passed -eq 0 ] && grep -q "^FOURSTATE: $bad unknown" "$log"; then
    echo "fourstate: negative case $bad caught as expected, log $log"
    exit 0
fi
echo "fourstate: negative case $bad was not caught, log $log"
exit 1
