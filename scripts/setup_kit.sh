#!/usr/bin/env bash
# Usage: setup_kit.sh [TARGET], by default build/kit/asap7
set -euo pipefail

source_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
target_dir="${1:-build/kit/asap7}"
withdrawn="fakeram_256x128"

if [ ! -f "$source_dir/config.mk" ]; then
  echo "setup_kit: no ASAP7 platform at $source_dir" >&2
  exit 1
fi

# LINK TREE
# Every file of the installed platform is linked, so nothing of the kit is copied, and every view
# of the withdrawn shape (LEF, Liberty, Verilog, GDS) is left out by name.
rm -rf "$target_dir"
mkdir -p "$target_dir"
source_dir="$(cd "$source_dir" && pwd)"
target_dir="$(cd "$target_dir" && pwd)"

(cd "$source_dir" && find . -type d) | while read -r folder; do
  mkdir -p "$target_dir/$folder"
done

(cd "$source_dir" && find . \( -type f -o -type l \)) | while read -r file; do
  case "$(basename "$file")" in
    *"$withdrawn"*) echo "setup_kit: left out ${file#./}" ;;
    *) ln -s "$source_dir/${file#./}" "$target_dir/$file" ;;
  esac
done

# CHECK
# The remaining files must neither be named after the shape nor mention it.
leftover="$(find "$target_dir" -name "*$withdrawn*")"
if [ -n "$leftover" ]; then
  echo "setup_kit: withdrawn views remain: $leftover" >&2
  exit 1
fi
mentions="$(grep -RlI --exclude='*.gz' "$withdrawn" "$target_dir" || true)"
for archive in $(find -L "$target_dir" -name '*.gz'); do
  if zgrep -q "$withdrawn" "$archive"; then
    mentions="$mentions $archive"
  fi
done
if [ -n "${mentions// /}" ]; then
  echo "setup_kit: files still name $withdrawn:$mentions" >&2
  exit 1
fi

echo "setup_kit: $target_dir ready, $(find "$target_dir" -type l | wc -l) files linked"
