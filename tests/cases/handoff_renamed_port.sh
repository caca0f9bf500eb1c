#!/bin/bash
# The tile's hand-off with ll_rx_valid[3] misspelt in the func SDC, and the
# file list rewritten to match, so that only the port check can catch it.
set -euo pipefail

source_dir=$(realpath "$1")
case_dir=$2/brezice_tile
rm -rf "$case_dir"
mkdir -p "$case_dir"

for file in "$source_dir"/*; do
  name=$(basename "$file")
  if [ "$name" != brezice_tile_func.sdc ] && [ "$name" != files.txt ]; then
    ln -s "$file" "$case_dir/$name"
  fi
done

sdc=$case_dir/brezice_tile_func.sdc
sed 's/get_ports {ll_rx_valid\[3\]}/get_ports {ll_rx_vlaid[3]}/' "$source_dir/brezice_tile_func.sdc" > "$sdc"
if ! grep -q 'll_rx_vlaid\[3\]' "$sdc"; then
  echo "handoff_renamed_port: ll_rx_valid[3] is not in the func SDC"
  exit 1
fi

size=$(stat -c %s "$sdc")
sum=$(sha256sum "$sdc" | cut -d' ' -f1)
awk -v size="$size" -v sum="$sum" '$3 == "brezice_tile_func.sdc" { $1 = size; $2 = sum } { print }' \
  "$source_dir/files.txt" > "$case_dir/files.txt"
echo "handoff_renamed_port: ll_rx_valid[3] renamed in $sdc"
