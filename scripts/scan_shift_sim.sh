#!/usr/bin/env bash
# Usage: scripts/scan_shift_sim.sh, with NETLIST=file.v or ODB=file.odb (default the final netlist)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_SIM_WORK:-${TMPDIR:-/tmp}/kewanee_trf_scan_sim}
mkdir -p "$work"
start=$SECONDS

# NETLIST
# A database is written out as Verilog with every buffer kept.
if [[ -n ${ODB:-} ]]; then
  if [[ ! -f $ODB ]]; then
    echo "SCAN SHIFT FAIL: no database $ODB"
    exit 1
  fi
  input=$ODB
  netlist=$work/netlist.v
  rm -f "$netlist"
  echo "read_db {$ODB}; write_verilog {$netlist}" > "$work/write_netlist.tcl"
  openroad -exit -no_init -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 || true
  if [[ ! -s $netlist ]]; then
    echo "SCAN SHIFT FAIL: no netlist from $ODB (see $work/write_netlist.log)"
    exit 1
  fi
else
  input=${NETLIST:-$root/build/flow/results/asap7/kewanee_trf/final/6_final.v}
  netlist=$input
  if [[ ! -f $netlist ]]; then
    echo "SCAN SHIFT FAIL: no netlist $netlist"
    exit 1
  fi
fi
echo "netlist $netlist"

# CHAINS
# The list of reset synchronizers sits beside the input, and the stitch report in the flow's reports folder.
results=$(dirname "$(realpath "$input")")
synchronizers=${SYNC_LIST:-$results/reset_sync_instances.txt}
if [[ ! -f $synchronizers ]]; then
  echo "SCAN SHIFT FAIL: no list of reset synchronizers $synchronizers"
  exit 1
fi
report=${STITCH_REPORT:-${results/\/results\//\/reports\/}/scan_chains.txt}
compare=(--stitch-report "$report")
if [[ $report == none ]]; then
  echo "note: chains are not compared with a stitch report"
  compare=()
elif [[ ! -f $report ]]; then
  echo "SCAN SHIFT FAIL: no stitch report $report (STITCH_REPORT=none compares the netlist with itself)"
  exit 1
fi
if ! python3 "$root/scripts/scan_chains.py" "$netlist" "${compare[@]}" --off-chain "$synchronizers" \
     --table "$work/chains.txt" --flops "$work/chain_flops.txt" > "$work/chains.log"; then
  cat "$work/chains.log"
  echo "SCAN SHIFT FAIL: the chains in the netlist are broken"
  exit 1
fi
cat "$work/chains.log"

# SIMULATION
"$root/scripts/scan_cell_models.sh" "$netlist" "$work/cells"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "$work"/cells/*.v "$root/sim/fakeram7_64x256.sv" \
  "$netlist" "$root/scripts/scan_shift_tb.sv" > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  echo "SCAN SHIFT FAIL: the netlist does not compile"
  exit 1
}
compiled=$SECONDS
timeout 540 vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" > "$work/simulation.log" 2>&1 || true
cat "$work/simulation.log"
echo "compile $((compiled - start)) s, simulation $((SECONDS - compiled)) s"
if ! grep -q '^SCAN SHIFT PASS' "$work/simulation.log" || grep -q 'FAIL' "$work/simulation.log"; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
