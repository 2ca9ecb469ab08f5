#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh
# Four-state simulation of the control outputs after reset
# ==============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

design=design.json
out=build/xcheck
cycles=1000
bench=tb/xcheck_tb.sv

usage() {
    echo "usage: scripts/xcheck.sh [--design FILE] [--out DIR] [--cycles N]" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case "$1" in
        --design) design=${2:?}; shift 2 ;;
        --out)    out=${2:?};    shift 2 ;;
        --cycles) cycles=${2:?}; shift 2 ;;
        *)        usage ;;
    esac
done

fail() {
    echo "xcheck: FAIL: $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Tools and sources
# ------------------------------------------------------------------------------
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done

[ -s "$design" ] || fail "$design is missing or empty"
[ -s "$bench" ]  || fail "$bench is missing or empty"

list=$(python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
if not files:
    sys.exit("no design files")
print("\n".join(files))
' "$design") || fail "cannot read the file list of $design"
mapfile -t files <<< "$list"

mapfile -t models < <(ls tb/models/*.sv 2> /dev/null)
[ "${#models[@]}" -gt 0 ] || fail "no models in tb/models"

for file in "${files[@]}" "${models[@]}"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------
mkdir -p "$out"
echo '`timescale 1ns/1ps' > "$out/timescale.sv"

echo "xcheck: iverilog -g2012 on ${#files[@]} design files, ${#models[@]} models and $bench"
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
        "$out/timescale.sv" "${files[@]}" "${models[@]}" "$bench" > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    fail "iverilog could not compile the design"
fi

# Constructs that Icarus reads only in part are reported, not failed.
if [ -s "$out/compile.log" ]; then
    echo "xcheck: iverilog messages:"
    sed 's/^/  /' "$out/compile.log"
fi

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
status=0
timeout 600 vvp -n "$out/xcheck.vvp" "+cycles=$cycles" > "$out/run.log" 2>&1 || status=$?
[ "$status" -eq 124 ] && fail "vvp timed out after 600 s"
[ "$status" -eq 0 ]   || { tail -n 20 "$out/run.log"; fail "vvp exited with status $status"; }

grep '^XCHECK' "$out/run.log" || true
grep -q '^XCHECK CHECKED' "$out/run.log" || fail "the bench did not finish its checks"
grep -q '^XCHECK FAIL' "$out/run.log"    && fail "control outputs unknown after reset"
grep -q '^XCHECK PASS' "$out/run.log"    || fail "no verdict from the bench"

echo "xcheck: PASS"
