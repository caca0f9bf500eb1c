#!/usr/bin/env bash
# usage: scripts/xcheck.sh tile|cluster [patch]
# A patch in diff -u form against rtl/ (as tests/cases/bifurcation_no_reset.patch)
# is applied to a copy of the RTL under build/checks, and that copy is simulated.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
patch_file=${2:-}
case $level in
  tile | cluster) ;;
  *)
    echo "usage: $0 tile|cluster [patch]" >&2
    exit 2
    ;;
esac

fail() {
  echo "xcheck $level: FAIL $*"
  exit 1
}

# tools and kit models
for tool in iverilog vvp python3 timeout patch; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_*.v)
test -f "${models[0]}" || fail "no ASAP7 cell models in $cells"

work=build/checks/xcheck/$level
if [ -n "$patch_file" ]; then
  work=${work}_$(basename "$patch_file" .patch)
fi
rm -rf "$work"
mkdir -p "$work"

# sources
rtl_files=$(python3 scripts/rtl_files.py "brezice_$level") || fail "no file list for brezice_$level"
source_root=.
if [ -n "$patch_file" ]; then
  test -f "$patch_file" || fail "no patch $patch_file"
  source_root=$work/patched
  mkdir -p "$source_root"
  cp -r rtl "$source_root/"
  patch -s -p1 -d "$source_root" < "$patch_file" > "$work/patch.log" 2>&1 \
    || fail "$patch_file does not apply: $(head -1 "$work/patch.log")"
  echo "xcheck $level: simulating the RTL with $patch_file applied"
fi
sources=()
for file in $rtl_files; do
  sources+=("$source_root/$file")
done

# The kit's sequential models give 'sorry' notes for their specify blocks.
# Only their function is used, so the notes stay in the compile log.
library=()
for model in "${models[@]}"; do
  library+=(-l "$model")
done
timeout 60 iverilog -g2012 -s "xcheck_${level}_tb" -o "$work/sim.vvp" \
  "scripts/xcheck_${level}_tb.sv" "${sources[@]}" "${library[@]}" > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v 'sorry' "$work/compile.log" | head -20
  fail "iverilog stopped with status $status, see $work/compile.log"
fi

# run
timeout 60 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
grep '^xcheck:' "$work/sim.log"
if [ $status -eq 124 ]; then
  fail "the simulation did not end within 60 s"
fi
if [ $status -ne 0 ] || grep -q '^xcheck: FAIL' "$work/sim.log" || ! grep -q '^xcheck: PASS' "$work/sim.log"; then
  fail "see $work/sim.log"
fi
echo "xcheck $level: pass"
