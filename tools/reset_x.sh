#!/bin/bash
# Four-state reset check of the RTL and the synthesized netlist
#
# Usage: tools/reset_x.sh [rtl] [netlist]

set -uo pipefail
root=$(realpath "$(dirname "$0")/..")
cd "$root"
rtl_list=${RTL_LIST:-rtl/bgs_top.f}
netlist=${NETLIST:-build/flow/synth/bgs_top.v}
work=${RESET_X_WORK:-build/reset_x}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
views=("$@")
[ ${#views[@]} -gt 0 ] || views=(rtl netlist)
passed=0
failed=0

for view in "${views[@]}"; do
  start=$SECONDS
  dir=$work/$view
  mkdir -p "$dir"
  rm -f "$dir/sim.log"
  echo "reset_x: $view ..."

  # source list of the view
  options=()
  case $view in
    rtl)
      { cat "$rtl_list"; ls tb/models/*.sv; echo tests/reset_x/reset_x_tb.sv; } > "$dir/files.f"
      ;;
    netlist)
      # The netlist runs on the kit's cell models with timing off, and its clock gate on the kit's own model.
      if [ -f "$netlist" ] && python3 tests/scan/lvt_models.py "$netlist" "$stdcell" "$dir/cells_lvt.v"; then
        { ls "$stdcell"/asap7sc7p5t_*.v; echo "$dir/cells_lvt.v"; ls tb/models/fakeram*.sv; echo "$netlist";
          echo tests/reset_x/reset_x_tb.sv; } > "$dir/files.f"
        options=(-nospecify)
      else
        echo "reset_x: no netlist $netlist or no model for one of its cells" > "$dir/sim.log"
      fi
      ;;
    *)
      echo "reset_x: unknown view $view, give rtl or netlist" > "$dir/sim.log"
      ;;
  esac

  # simulate from X
  status=1
  if [ ! -f "$dir/sim.log" ]; then
    status=0
    timeout ${RESET_X_TIMEOUT:-600} ${SIM:-poppy} sim -f "$dir/files.f" --top reset_x_tb --timescale 1ns/1ps \
      "${options[@]}" --seed 1 --threads 4 --cache "$dir/cache" > "$dir/sim.log" 2>&1 || status=$?
  fi

  # judge by the bench's verdict and the exit code
  grep -E '^reset_x: (rst_n|presetn|[0-9]+ samples)' "$dir/sim.log" | sed 's/^/  /'
  verdict=$(grep -E '^RESET_X (PASS|FAIL)' "$dir/sim.log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "RESET_X PASS" ]; then
    passed=$((passed + 1))
    echo "reset_x: $view PASS in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    grep -E '^reset_x: .* unknown in|ERROR|error' "$dir/sim.log" | head -12 | sed 's/^/  /'
    echo "reset_x: $view FAIL (exit $status) in $((SECONDS - start)) s, log in $dir/sim.log"
  fi
done

echo "reset_x: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
