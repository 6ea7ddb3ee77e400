#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# An RTL folder other than rtl/ can be named, to show that the check fails on a faulty copy.
rtl="${1:-rtl}"
out=build/tb/xcheck
mkdir -p "$out"

iverilog -g2012 -o "$out/xcheck" -s xcheck_tb "$rtl"/*.sv tb/models/*.sv tb/cells/*.v tb/xcheck_tb.sv \
  > "$out/build.log" 2>&1 || { grep -v "sorry: constant selects" "$out/build.log"; exit 1; }
vvp -n "$out/xcheck" > "$out/run.log" 2>&1
tail -n 25 "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
