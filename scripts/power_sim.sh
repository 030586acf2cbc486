#!/usr/bin/env bash
# Gate-level runs of the testbench that give the activity for scripts/power.tcl
set -euo pipefail

netlist=${1:?usage: power_sim.sh NETLIST.v|NETLIST.odb [OUTPUT_DIR]}
power_dir=${2:-build/power}
workloads=${POWER_WORKLOADS:-"workload four idle"}
bench=${POWER_BENCH:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')}
period_ns=0.9775
mkdir -p "$power_dir"

# Netlist from a database
if [[ $netlist == *.odb ]]; then
  NETLIST_DB=$netlist NETLIST_V=$power_dir/netlist.v openroad -no_init -no_splash -exit -threads 4 \
    scripts/write_netlist.tcl > "$power_dir/netlist.log" 2>&1
  netlist=$power_dir/netlist.v
fi
[[ -s $netlist ]] || { echo "power_sim: netlist $netlist missing or empty"; exit 1; }

# Cell models
CELL_DIR=$power_dir yosys -q -c scripts/cell_models.tcl

# Gate-level model of the bench
rm -rf "$power_dir/sim"
verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module power_harness -j 4 -Mdir "$power_dir/sim" \
  "$power_dir/cells.v" rtl/models/*.sv "$netlist" $bench tests/power/power_harness.sv \
  > "$power_dir/build.log" 2>&1 || { tail -20 "$power_dir/build.log"; echo "power_sim: Verilator build failed"; exit 1; }

# Runs
# Each VCD is cut at the end of the window, because the simulator adds a last time step
# when the run finishes.
for workload in $workloads; do
  log=$power_dir/$workload.log
  vcd=$power_dir/$workload.vcd
  rm -f "$vcd" "$log"
  status=0
  timeout 1800 "$power_dir/sim/Vpower_harness" +test=$workload +power_vcd=$vcd +period_ns=$period_ns \
    > "$log" 2>&1 || status=$?
  if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS' "$log" || grep -q -e 'BENCH FAIL' -e '^%Error' "$log"; then
    tail -20 "$log"
    echo "power_sim: run $workload did not pass (simulator exit status $status), see $log"
    exit 1
  fi
  end_ps=$(sed -n 's/^POWER window_end_ps \([0-9]*\)$/\1/p' "$log")
  if [[ -z $end_ps || ! -s $vcd ]]; then
    echo "power_sim: run $workload closed no power window, see $log"
    exit 1
  fi
  if ! grep -q '^\$timescale 1ps \$end' "$vcd"; then
    echo "power_sim: $vcd is not in ps, so the window end $end_ps ps can't be applied"
    exit 1
  fi
  awk -v end="$end_ps" '/^#[0-9]/ && substr($0, 2) + 0 >= end { exit } { print } END { print "#" end }' \
    "$vcd" > "$vcd.window"
  mv "$vcd.window" "$vcd"
  grep '^POWER window' "$log"
done
