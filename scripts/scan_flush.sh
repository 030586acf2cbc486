#!/usr/bin/env bash
# Scan shift simulation of every chain on a netlist from a placed or finished database
set -uo pipefail

netlist=${1:?usage: scan_flush.sh NETLIST.odb|NETLIST.v [OUTPUT_DIR]}
scan_dir=${2:-build/scan_sim}
mkdir -p "$scan_dir"
start=$SECONDS

fail() {
  echo "scan_flush: $*"
  echo "SCAN FAIL"
  exit 1
}

# Netlist from a database
if [[ $netlist == *.odb ]]; then
  [[ -s $netlist ]] || fail "database $netlist missing or empty"
  NETLIST_DB=$netlist NETLIST_V=$scan_dir/netlist.v openroad -no_init -no_splash -exit -threads 2 \
    scripts/write_netlist.tcl > "$scan_dir/netlist.log" 2>&1 || fail "netlist not written, see $scan_dir/netlist.log"
  netlist=$scan_dir/netlist.v
fi
[[ -s $netlist ]] || fail "netlist $netlist missing or empty"

# Cell models
CELL_DIR=$scan_dir yosys -q -c scripts/cell_models.tcl > "$scan_dir/cells.log" 2>&1 \
  || fail "cell models not built, see $scan_dir/cells.log"

# Chains from the SI pins
# A chain that doesn't trace still gets its traced length, so the simulation runs and shows
# where the pattern comes back.
trace_status=0
python3 scripts/scan_chains.py "$netlist" "$scan_dir/cells.v" "$scan_dir/chains.svh" || trace_status=1
[[ -s $scan_dir/chains.svh ]] || fail "no chain lengths"

# Build and run
iverilog -g2012 -o "$scan_dir/scan.vvp" -s scan_flush_tb -I "$scan_dir" \
  "$scan_dir/cells.v" rtl/models/*.sv "$netlist" tests/scan/scan_flush_tb.sv \
  > "$scan_dir/build.log" 2>&1 || { tail -20 "$scan_dir/build.log"; fail "Icarus build failed"; }

sim_status=0
timeout 1800 vvp -n "$scan_dir/scan.vvp" > "$scan_dir/scan.log" 2>&1 || sim_status=$?
grep -E '^(PASS|FAIL) ' "$scan_dir/scan.log"
echo "scan_flush: $((SECONDS - start)) s, log $scan_dir/scan.log"
if [[ $sim_status -ne 0 ]] || ! grep -q '^SCAN PASS' "$scan_dir/scan.log"; then
  tail -3 "$scan_dir/scan.log"
  fail "shift simulation failed (simulator exit status $sim_status)"
fi
[[ $trace_status -eq 0 ]] || fail "chains don't trace"
echo "SCAN PASS"
