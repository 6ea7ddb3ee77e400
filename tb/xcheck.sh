#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# An RTL folder other than rtl/ can be named, to show that the check fails on a faulty copy.
# Further arguments go to the simulation, for example +core_reset_cycles=8.
rtl="${1:-rtl}"
if [ $# -gt 0 ]; then
  shift
fi
out=build/tb/xcheck
mkdir -p "$out"

iverilog -g2012 -o "$out/xcheck" -s xcheck_tb "$rtl"/*.sv tb/models/*.sv tb/cells/*.v tb/xcheck_tb.sv \
  > "$out/build.log" 2>&1 || { grep -v "sorry: constant selects" "$out/build.log"; exit 1; }

# Both power-up orders: the core reset released first, both at their minimum lengths, and the
# APB reset released first.
status=0
for order in core_first apb_first; do
  flags=("$@")
  if [ "$order" = apb_first ]; then
    flags+=(+apb_first)
  fi
  vvp -n "$out/xcheck" ${flags[@]+"${flags[@]}"} > "$out/run_$order.log" 2>&1 || true
  echo "power-up with $order:"
  tail -n 25 "$out/run_$order.log"
  grep -q "^XCHECK PASS" "$out/run_$order.log" || status=1
done
exit $status
