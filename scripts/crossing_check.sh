#!/usr/bin/env bash
# usage: scripts/crossing_check.sh [patch]
# A patch in diff -u form against rtl/ (as tests/cases/status_ack_inverted.patch)
# is applied to a copy of the RTL under build/checks/crossing, and that copy is
# checked.
set -uo pipefail
cd "$(dirname "$0")/.."

patch_file=${1:-}

fail() {
  echo "crossing_check: FAIL $*"
  exit 1
}

# tools and kit models
for tool in verilator make c++ python3 patch timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_models=()
for group in SEQ AO INVBUF; do
  model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  test -n "$model" || fail "no ASAP7 $group cell models in $cells"
  kit_models+=(-v "$model")
done

work=build/checks/crossing/rtl
if [ -n "$patch_file" ]; then
  test -f "$patch_file" || fail "no patch $patch_file"
  work=build/checks/crossing/$(basename "$patch_file" .patch)
fi
rm -rf "$work"
mkdir -p "$work"

# sources
rtl_files=$(python3 scripts/rtl_files.py brezice_cluster) || fail "no file list for brezice_cluster"
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/brezice_cluster.json"))["bench"]["files"]))') \
  || fail "no bench files in designs/brezice_cluster.json"
runs=$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("designs/brezice_cluster.json"))["bench"]["plusargs"] if a.startswith("+test=")))') \
  || fail "no bench runs in designs/brezice_cluster.json"
test -n "$runs" || fail "no +test= runs in designs/brezice_cluster.json"

source_root=.
if [ -n "$patch_file" ]; then
  source_root=$work/patched
  mkdir -p "$source_root"
  cp -r rtl "$source_root/"
  patch -s -p1 -d "$source_root" < "$patch_file" > "$work/patch.log" 2>&1 \
    || fail "$patch_file does not apply: $(head -1 "$work/patch.log")"
  echo "crossing_check: checking the RTL with $patch_file applied"
fi
sources=()
for file in $rtl_files; do
  sources+=("$source_root/$file")
done

# build
# The kit's models carry specify blocks that Verilator ignores, and only their
# function is used.
timeout 900 verilator --cc --exe --main --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module brezice_cluster_tb --prefix Vbench -o bench --Mdir "$work/obj" \
  -Imodel -Itb "${sources[@]}" $bench_files tb/crossing_rules.sv "${kit_models[@]}" \
  > "$work/verilator.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep '^%Error' "$work/verilator.log" | head -20
  fail "verilator stopped with status $status, see $work/verilator.log"
fi
timeout 1800 make -s -C "$work/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$work/make.log" 2>&1
status=$?
test $status -eq 0 || fail "the C++ build stopped with status $status, see $work/make.log"
test -x "$work/obj/bench" || fail "no bench executable in $work/obj"

# runs
failed=()
pclk_guarded=0
hclk_guarded=0
for run in $runs; do
  log=$work/$run.log
  timeout 600 "$work/obj/bench" +verilator+seed+1 +test="$run" +period_ns=1 > "$log" 2>&1
  status=$?
  summary=$(grep -m1 "^CROSSING PASS $run: " "$log")
  broken=$(grep -c '^CROSSING FAIL' "$log")
  if [ $broken -ne 0 ]; then
    grep '^CROSSING FAIL .* t=' "$log"
    count=$(sed -n "s/^CROSSING FAIL $run: \([0-9]*\) broken rules$/\1/p" "$log")
    bench="the bench did not pass"
    grep -q '^BENCH PASS$' "$log" && bench="the bench passed"
    echo "crossing_check: $run FAIL, ${count:-an unknown number of} broken rules, $bench"
    failed+=("$run")
  elif [ $status -eq 124 ]; then
    echo "crossing_check: $run FAIL, the bench did not end within 600 s"
    failed+=("$run")
  elif [ $status -ne 0 ]; then
    echo "crossing_check: $run FAIL, the bench stopped with status $status, see $log"
    failed+=("$run")
  elif ! grep -q '^BENCH PASS$' "$log"; then
    echo "crossing_check: $run FAIL, no BENCH PASS line, see $log"
    failed+=("$run")
  elif ! [[ $summary =~ :\ ([0-9]+)\ transfers,\ ([0-9]+)\ pclk\ and\ ([0-9]+)\ hclk ]]; then
    echo "crossing_check: $run FAIL, no result from the crossing rules, see $log"
    failed+=("$run")
  elif [ "${BASH_REMATCH[1]}" -eq 0 ]; then
    echo "crossing_check: $run FAIL, no transfer completed, so the rules checked nothing"
    failed+=("$run")
  else
    pclk_guarded=$((pclk_guarded + BASH_REMATCH[2]))
    hclk_guarded=$((hclk_guarded + BASH_REMATCH[3]))
    echo "crossing_check: $run pass, ${summary#CROSSING PASS $run: }"
  fi
done

# A reset rule that never came into force on one side has checked nothing.
if [ ${#failed[@]} -eq 0 ]; then
  test $pclk_guarded -gt 0 || fail "no run held the pclk sources in reset before the echo"
  test $hclk_guarded -gt 0 || fail "no run held the hclk sources in reset before the echo"
  echo "crossing_check: PASS"
else
  fail "${failed[*]}"
fi
