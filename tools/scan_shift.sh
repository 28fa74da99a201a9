#!/bin/bash
# Scan shift simulation of the stitched netlist
#
# Usage: tools/scan_shift.sh [DATABASE_OR_NETLIST [CHAIN_LIST]]

set -uo pipefail
root=$(realpath "$(dirname "$0")/..")
cd "$root"
source=${1:-build/flow/scan_stitch.odb}
chains=${2:-build/flow/scan_chains.txt}
work=${SCAN_WORK:-build/scan}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
start=$SECONDS
mkdir -p "$work"

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

for file in "$source" "$chains"; do
  [ -f "$file" ] || fail "missing $file"
done
ls "$stdcell"/asap7sc7p5t_*.v > /dev/null 2>&1 || fail "no cell models in $stdcell"

# write the stitched netlist without taps and fill
netlist=$work/bgs_top_stitched.v
if [[ "$source" == *.odb ]]; then
  echo "scan_shift: writing the netlist of $source"
  rm -f "$netlist"
  cat > "$work/write_netlist.tcl" <<TCL
read_db $source
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L FILLER* DECAP*} $netlist
TCL
  ${PNR:-laypnr} -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail -5 "$work/write_netlist.log"; fail "the router could not write the netlist"; }
else
  netlist=$source
fi

# Give each LVT cell of the netlist a wrapper around its RVT model. The kit has behavioural models
# of the RVT cells only, and both flavours have the same function.
echo "scan_shift: cell models from $stdcell"
python3 tests/scan/lvt_models.py "$netlist" "$stdcell" "$work/cells_lvt.v" || fail "a cell has no model"

# read the chain lengths
mapfile -t lengths < <(awk 'NF { print $1 "=" NF - 1 }' "$chains")
[ "${#lengths[@]}" -eq 16 ] || fail "$chains lists ${#lengths[@]} chains, not 16"
plusargs=()
for entry in "${lengths[@]}"; do
  plusargs+=("+length$entry")
done
echo "scan_shift: chain lengths from $chains: ${lengths[*]}"

# trace each chain of the list through the netlist
order=0
python3 tests/scan/chain_order.py "$netlist" "$chains" || order=$?

# source list: cell models in place, macro models, netlist, bench
{
  ls "$stdcell"/asap7sc7p5t_*.v
  echo "$work/cells_lvt.v"
  ls tb/models/fakeram*.sv
  echo "$netlist"
  echo tests/scan/scan_tb.sv
} > "$work/files.f"

# shift
echo "scan_shift: simulating, log in $work/sim.log"
status=0
timeout ${SCAN_TIMEOUT:-900} ${SIM:-poppy} sim -f "$work/files.f" --top scan_tb --timescale 1ns/1ps -nospecify \
  --seed 1 --threads 4 --cache "$work/cache" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep '^scan_shift: chain' "$work/sim.log"
summary=$(grep '^scan_shift: [0-9]* passed' "$work/sim.log")
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -1)
echo "${summary:-scan_shift: no result}"
echo "scan_shift: $((SECONDS - start)) s"
if [ $status -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
  grep -m5 -iw 'error' "$work/sim.log"
  fail "simulation exit $status"
fi
[ $order -eq 0 ] || fail "the netlist does not follow $chains"
echo "scan_shift: PASS"
