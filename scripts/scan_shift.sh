#!/usr/bin/env bash
# Usage: scan_shift.sh tile_column|pinnacle_ctx [3_place|6_final] [--cut CHAIN]
set -euo pipefail
cd "$(dirname "$0")/.."

level=""
stage=""
cut=""
while [ $# -gt 0 ]; do
  case "$1" in
    # A copy of the level's own netlist with this chain cut, to show that the check fails.
    --cut) cut="${2:?--cut needs a chain index}"; shift 2 ;;
    3_place|6_final) stage="$1"; shift ;;
    tile_column|pinnacle_ctx) level="$1"; shift ;;
    *) echo "scan_shift: unknown argument $1" >&2; exit 1 ;;
  esac
done
if [ -z "$level" ]; then
  echo "scan_shift: no level given (tile_column or pinnacle_ctx)" >&2
  exit 1
fi

for tool in openroad yosys verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan_shift: $tool is not installed" >&2
    exit 1
  fi
done

# The latest stage that exists.
if [ -z "$stage" ]; then
  stage=3_place
  if [ -f "build/$level/results/6_final.odb" ]; then
    stage=6_final
  fi
fi

out=build/scan
mkdir -p "$out"
started=$SECONDS

# CELL MODELS
# The platform's Verilog models name only the RVT cells, and the netlists use LVT and SLVT as well,
# so the models come from the Liberty that the flow reads. Yosys leaves the clock gate out, and
# tb/cells has its model.
liberty_dir=build/kit/asap7/lib/NLDM
cells="$out/cells.v"
shopt -s nullglob
libraries=("$liberty_dir"/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*)
shopt -u nullglob
if [ ${#libraries[@]} -eq 0 ]; then
  echo "scan_shift: no SS Liberty in $liberty_dir (make kit)" >&2
  exit 1
fi
if [ ! -s "$cells" ] || [ -n "$(find "${libraries[@]}" -newer "$cells")" ]; then
  script="$out/cells.$$.ys"
  : > "$script"
  for library in "${libraries[@]}"; do
    echo "read_liberty -ignore_miss_func $library" >> "$script"
  done
  echo "write_verilog -noattr $cells.$$" >> "$script"
  yosys -q -l "$out/cells.log" "$script"
  rm "$script"
  mv "$cells.$$" "$cells"
fi

# NETLISTS
# Each netlist and its chain table are written again whenever the database is newer. At the top,
# the partition's table gives the length of each chain inside a partition. Files are written under
# a name of this process first, so that both levels can run at once.
write_netlist() {
  local name="$1"
  local netlist="$2"
  local odb="build/$name/results/$stage.odb"
  local table="$out/$name/$stage.chains"
  local partition_table="$out/tile_column/$stage.chains"
  if [ ! -f "$odb" ]; then
    echo "scan_shift: $odb is missing" >&2
    exit 1
  fi
  mkdir -p "$out/$name"
  if [ -s "$netlist" ] && [ -s "$table" ] && [ "$netlist" -nt "$odb" ] \
     && [ "$netlist" -nt tb/scan/write_netlist.tcl ] \
     && { [ "$name" = tile_column ] || [ "$netlist" -nt "$partition_table" ]; }; then
    return
  fi
  local settings=(SCAN_ODB="$odb" SCAN_NETLIST="$netlist.$$" SCAN_CHAIN_TABLE="$table.$$")
  if [ "$name" = pinnacle_ctx ]; then
    settings+=(SCAN_PARTITION_CHAINS="$partition_table")
  fi
  if [ "$netlist" != "$out/$name/$stage.v" ]; then
    settings+=(SCAN_CUT="$cut")
  fi
  if ! env "${settings[@]}" openroad -no_init -threads 2 -exit tb/scan/write_netlist.tcl \
       > "${netlist%.v}.log" 2>&1; then
    tail -n 5 "${netlist%.v}.log" >&2
    echo "scan_shift: no netlist from $odb" >&2
    exit 1
  fi
  mv "$table.$$" "$table"
  mv "$netlist.$$" "$netlist"
}

suffix=""
if [ -n "$cut" ]; then
  suffix="_cut$cut"
fi

partition="$out/tile_column/$stage.v"
write_netlist tile_column "$partition"
sources=("$cells" tb/cells/ICGx1_ASAP7_75t_L.v tb/models/*.sv)
if [ "$level" = tile_column ]; then
  if [ -n "$cut" ]; then
    partition="$out/tile_column/$stage$suffix.v"
    write_netlist tile_column "$partition"
  fi
  sources+=("$partition")
  chains=8
else
  top="$out/pinnacle_ctx/$stage$suffix.v"
  write_netlist pinnacle_ctx "$top"
  sources+=("$partition" "$top")
  chains=34
fi
sources+=(tb/scan/scan_shift_check.sv "tb/scan/${level}_scan_tb.sv")
netlist_time=$((SECONDS - started))

# SIMULATION
# At the top, the partition is verilated once as a block of its own and used four times, which
# takes a third of the time of a flat model. Its make runs one job, because with two the block's
# verilation starts twice in one folder and the two runs garble each other's output.
sim="$out/$level/sim_$stage$suffix"
mkdir -p "$sim"
options=(--binary --threads 1 --top-module "${level}_scan_tb" -Wno-PINMISSING -Wno-LATCH
         --Mdir "$sim/obj" -o sim -CFLAGS -O0)
if [ "$level" = pinnacle_ctx ]; then
  printf '`verilator_config\nhier_block -module "tile_column"\n' > "$sim/hierarchy.vlt"
  options+=(--hierarchical --build-jobs 1 --verilate-jobs 2 "$sim/hierarchy.vlt")
else
  options+=(-j 2)
fi
hash="$( { echo "${options[*]}"; cat "${sources[@]}"; } | sha256sum | cut -d' ' -f1)"
if [ ! -x "$sim/obj/sim" ] || [ "$(cat "$sim/inputs.hash" 2>/dev/null)" != "$hash" ]; then
  rm -rf "$sim/inputs.hash" "$sim/obj"
  if ! verilator "${options[@]}" "${sources[@]}" > "$sim/build.log" 2>&1; then
    grep -m 10 "%Error" "$sim/build.log" >&2 || tail -n 10 "$sim/build.log" >&2
    echo "scan_shift: the $level bench does not build" >&2
    exit 1
  fi
  echo "$hash" > "$sim/inputs.hash"
fi
build_time=$((SECONDS - started - netlist_time))

status=0
"$sim/obj/sim" +chains="$out/$level/$stage.chains" > "$sim/run.log" 2>&1 || status=$?
run_time=$((SECONDS - started - netlist_time - build_time))
grep "^chain" "$sim/run.log" | sort -n -k 2 || true
grep "^SCAN" "$sim/run.log" || true
echo "scan_shift: $level $stage$suffix, netlists ${netlist_time} s, build ${build_time} s, run ${run_time} s"

if [ $status -ne 0 ]; then
  tail -n 5 "$sim/run.log" >&2
  echo "scan_shift: the $level simulation stopped with status $status" >&2
  exit 1
fi
if [ "$(grep -c '^chain .* PASS$' "$sim/run.log")" -ne "$chains" ] \
   || ! grep -q "^SCAN PASS $level" "$sim/run.log"; then
  exit 1
fi
