#!/usr/bin/env bash
# Lockstep check of the clock gates against the release 1.1 units
set -uo pipefail

gating_dir=${1:-build/gating}
rtl_dir=${GATING_RTL:-rtl}
release=2bdbf13
parallel=4
units="tap_array rotator replica_gen sequencer config_shadow"
submodules="clock_gate corr_tap sync_cell"
start=$SECONDS

fail() {
  echo "gating: $*"
  echo "GATING FAIL"
  exit 1
}

[[ -f design.json ]] || fail "run from the top of the repository"
[[ -d $rtl_dir ]] || fail "RTL folder $rtl_dir missing"
mkdir -p "$gating_dir"

# Release 1.1 units
# Their submodules are taken from the release too and renamed with them, so the reference
# shares nothing with the RTL under test but the kit cell.
reference_dir=$gating_dir/reference
rm -rf "$reference_dir"
mkdir -p "$reference_dir"
for name in $units $submodules; do
  git show "$release:rtl/$name.sv" > "$reference_dir/$name.release.sv" \
    || fail "no rtl/$name.sv in commit $release"
  sed -E -e "s/^module $name\b/module ${name}_ungated/" \
    -e "s/^(\s*)(clock_gate|corr_tap|sync_cell)(\s)/\1\2_ungated\3/" \
    "$reference_dir/$name.release.sv" > "$reference_dir/${name}_ungated.sv"
  rm "$reference_dir/$name.release.sv"
  [[ $(grep -c '^module ' "$reference_dir/${name}_ungated.sv") -eq 1 ]] \
    && grep -q "^module ${name}_ungated\b" "$reference_dir/${name}_ungated.sv" \
    || fail "rtl/$name.sv of $release does not hold exactly the module $name"
done

# Every instance in the reference must be a renamed module or the kit cell
stray=$(grep -hoE '^\s*\w+\s+(#\s*\(.*\)\s*)?u_\w+\s*\(' "$reference_dir"/*.sv \
  | awk '{ print $1 }' | grep -v -e '_ungated$' -e '^ICGx1_ASAP7_75t_R$' | sort -u)
[[ -z $stray ]] || fail "reference instances of modules not taken from $release: $stray"

# Every port of each reference unit must be driven from the design or compared
harness=tests/gating/gating_harness.sv
for name in $units; do
  while read -r direction port; do
    if [[ $direction == input ]]; then
      grep -qE "\.$port\s+\(tb\.dut\.u_\w+\.$port\)" "$harness" \
        || fail "input $port of the reference $name is not driven from the same net in tb.dut"
    else
      grep -qE "ref_$name\.$port\b" "$harness" || fail "output $port of $name is not compared"
    fi
  done < <(sed -nE 's/^\s*(input|output)\s+logic\s*(\[[^]]*\])?\s*(\w+).*/\1 \3/p' "$reference_dir/${name}_ungated.sv")
done

# Sources
rtl_list=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "no file list in design.json"
bench_list=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "no bench file list in design.json"
include_list=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join("+incdir+" + p for p in (d["inc"] or []) + (d["bench"]["inc"] or [])))') \
  || fail "no include lists in design.json"
cases=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["data"][0])') \
  || fail "no bench data folder in design.json"
read -r -a rtl_files <<< "$rtl_list"
read -r -a bench_files <<< "$bench_list"
read -r -a includes <<< "$include_list"
[[ ${#rtl_files[@]} -gt 0 && ${#bench_files[@]} -gt 0 ]] || fail "empty file lists in design.json"
sources=()
for file in "${rtl_files[@]}"; do
  [[ -f $rtl_dir/${file#rtl/} ]] || fail "$rtl_dir/${file#rtl/} missing"
  sources+=("$rtl_dir/${file#rtl/}")
done

# Build
rm -rf "$gating_dir/sim"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module gating_harness -j "$parallel" -Mdir "$gating_dir/sim" "${includes[@]}" \
  "${sources[@]}" "$rtl_dir"/models/*.sv tests/gating/icg_model.sv "${bench_files[@]}" \
  "$reference_dir"/*_ungated.sv "$harness" \
  > "$gating_dir/build.log" 2>&1 || { tail -20 "$gating_dir/build.log"; fail "Verilator build failed"; }
echo "gating: built in $((SECONDS - start)) s, RTL from $rtl_dir, reference from $release"

# Runs
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[[ ${#runs[@]} -gt 0 ]] || fail "no bench runs in design.json"

run_test() {
  local name=$1
  shift
  local begin=$SECONDS
  local status=0
  timeout 1200 "$gating_dir/sim/Vgating_harness" "$@" "+cases=$cases" > "$gating_dir/$name.log" 2>&1 || status=$?
  echo "$status $((SECONDS - begin))" > "$gating_dir/$name.status"
}

names=()
for run in "${runs[@]}"; do
  read -r -a arguments <<< "$run"
  name=$(sed -nE 's/.*\+test=(\S+).*/\1/p' <<< "$run")
  [[ -n $name ]] || fail "bench run '$run' names no test"
  names+=("$name")
  rm -f "$gating_dir/$name.log" "$gating_dir/$name.status"
  while [[ $(jobs -rp | wc -l) -ge $parallel ]]; do
    wait -n
  done
  run_test "$name" "${arguments[@]}" &
done
wait

# Results
passed=0
for name in "${names[@]}"; do
  log=$gating_dir/$name.log
  read -r status seconds < "$gating_dir/$name.status" || { status=missing; seconds=0; }
  bench=$(grep -m1 -E '^BENCH (PASS|FAIL)' "$log" || echo "BENCH no result")
  gating=$(grep -m1 -E '^GATING (PASS|FAIL)' "$log" || echo "GATING no result")
  cycles=$(sed -nE 's/^GATING CYCLES (.*)$/\1/p' "$log")
  covers=$(sed -nE 's/^GATING COVER (\S+) ([0-9]+)$/\1=\2/p' "$log" | tr '\n' ' ')
  echo "gating: $name: $bench, $gating (${cycles:-no cycles}), $seconds s, covers ${covers:-none}"
  if [[ $status == 0 && $bench == "BENCH PASS" && $gating == "GATING PASS"* ]] \
    && ! grep -q -e '^%Error' -e '^GATING MISMATCH' "$log"; then
    passed=$((passed + 1))
  else
    grep -m5 -E '^(GATING MISMATCH|%Error|BENCH FAIL)' "$log"
    echo "gating: $name did not pass (simulator exit status $status), see $log"
  fi
done

# Covers over all runs
for name in "${names[@]}"; do
  sed -nE 's/^GATING COVER (\S+) ([0-9]+)$/\1 \2/p' "$gating_dir/$name.log"
done | awk '
  !($1 in total) { order[++count] = $1 }
  { total[$1] += $2 }
  END {
    for (i = 1; i <= count; i++) {
      line = line " " order[i] "=" total[order[i]]
      if (total[order[i]] == 0) zero = zero " " order[i]
    }
    print "gating: covers over all runs" line
    print "gating: covers at 0 in every run:" (zero == "" ? " none" : zero)
  }'

echo "gating: $passed of ${#names[@]} runs passed, $((SECONDS - start)) s"
if [[ $passed -ne ${#names[@]} ]]; then
  echo "GATING FAIL"
  exit 1
fi
echo "GATING PASS"
