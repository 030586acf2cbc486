#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus
set -uo pipefail

rtl_dir=${1:-rtl}
xcheck_dir=${2:-build/xcheck}
icg_model=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$xcheck_dir"
start=$SECONDS

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

# Sources from the design list, taken from rtl_dir
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "no file list in design.json"
sources=()
for file in $rtl_files; do
  sources+=("$rtl_dir/${file#rtl/}")
done
[[ -s $icg_model ]] || fail "kit cell models $icg_model missing"

# Build
# The kit's sequential models are read as a library, so only the clock gate is taken.
iverilog -g2012 -o "$xcheck_dir/xcheck.vvp" -s xcheck_tb "${sources[@]}" "$rtl_dir"/models/*.sv \
  tests/xcheck/xcheck_tb.sv -l "$icg_model" > "$xcheck_dir/build.log" 2>&1 \
  || { grep -v -e 'sorry: constant selects' -e 'sorry: ifnone' "$xcheck_dir/build.log" | tail -20; fail "Icarus build failed"; }

# Icarus makes an always_comb block with a constant part-select sensitive to the whole
# vector. That costs run time only, so those notices are counted and not failed.
selects=$(grep 'sorry: constant selects' "$xcheck_dir/build.log" | cut -d: -f1,2 | sort -u | wc -l)
echo "xcheck: $selects RTL lines with part-selects that Icarus reads as whole vectors, see $xcheck_dir/build.log"

# Run
sim_status=0
timeout 600 vvp -n "$xcheck_dir/xcheck.vvp" > "$xcheck_dir/xcheck.log" 2>&1 || sim_status=$?
grep -E '^(PASS|FAIL|DATA|XCHECK) ' "$xcheck_dir/xcheck.log" | grep -v -e '^XCHECK PASS' -e '^XCHECK FAIL'
echo "xcheck: $((SECONDS - start)) s, log $xcheck_dir/xcheck.log"
if [[ $sim_status -ne 0 ]] || ! grep -q '^XCHECK PASS' "$xcheck_dir/xcheck.log"; then
  fail "unknown or wrong control outputs (simulator exit status $sim_status)"
fi
echo "XCHECK PASS"
