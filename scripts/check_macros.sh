#!/usr/bin/env bash
# Usage: check_macros.sh NETLIST...
# Fails when a netlist names a kit macro outside the memory release, or the withdrawn shape.
set -euo pipefail

release="fakeram_256x64 fakeram7_64x256 fakeram7_128x64"
withdrawn="fakeram_256x128"
kit_lef="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef"

if [ $# -eq 0 ]; then
  echo "check_macros: no netlist given" >&2
  exit 1
fi

# Every macro that the installed kit ships, the withdrawn one among them.
kit_macros="$(awk '/^MACRO /{name=$2} /CLASS BLOCK/{print name}' "$kit_lef"/*.lef | sort -u)"
if [ -z "$kit_macros" ]; then
  echo "check_macros: no macro found in $kit_lef" >&2
  exit 1
fi

status=0
for netlist in "$@"; do
  if [ ! -f "$netlist" ]; then
    echo "check_macros: $netlist is missing" >&2
    status=1
    continue
  fi
  if grep -q "$withdrawn" "$netlist"; then
    echo "check_macros: $netlist names the withdrawn $withdrawn" >&2
    status=1
  fi
  named="$( (grep -owF "$kit_macros" "$netlist" || true; grep -owE 'fake(ram|regfile)[0-9A-Za-z_]*' "$netlist" || true) | sort -u)"
  for macro in $named; do
    case " $release " in
      *" $macro "*) ;;
      *) echo "check_macros: $netlist names $macro, which is not in the memory release" >&2
         status=1 ;;
    esac
  done
done
exit $status
