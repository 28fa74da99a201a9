#!/bin/bash
# Equivalence of a placed netlist with the RTL
#
# Usage: tools/eqcheck.sh DATABASE STAGES_DIR WORK_DIR

set -euo pipefail
database=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
root=$(realpath "$(dirname "$0")/..")
threads=${THREADS:-6}
budget=${EQCHECK_BUDGET:-900}
top=${FLOW_DESIGN:?eqcheck: FLOW_DESIGN is not set}
read -r -a clocks <<< "${EQUIV_CLOCKS:?eqcheck: EQUIV_CLOCKS is not set}"
read -r -a held <<< "${EQUIV_HELD:-}"
removed=${EQUIV_REMOVED:-}
cd "$root"
libs=$(sed -n 's/^set slow_libs {\(.*\)}$/\1/p' "${FLOW_TECH_DIR:-$root/build/tech}/setup.tcl")

# Refuse a register that synthesis merged or tied off. The word-level reference writes such a bit as a
# wire of its twin or a constant, so the proof would take that on trust.
trusted=$(awk -F'\t' '/^# source/ { body = 1; next } body && !($2 == "kept" || ($2 == "removed" && $6 == "unused"))' \
  "$stages/ladder.txt" | head -5)
if [ -n "$trusted" ]; then
  echo "eqcheck: registers that the reference takes on trust:"
  echo "$trusted"
  echo "eqcheck: FAIL"
  exit 1
fi

# start from empty inputs
rm -rf "$work/in"
mkdir -p "$work/in"

# write the placed netlist without taps and fill
echo "eqcheck: writing the netlist of $database"
cat > "$work/write_netlist.tcl" <<TCL
read_db $database
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L FILLER* DECAP*} $work/netlist_full.v
TCL
${PNR:-laypnr} -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1

# Take the removed port off both designs, such as scan outputs that the RTL ties to zero and the
# stitch drives from the chains. Without one the netlist is copied as it is.
remove_port() {
  if [ -z "$removed" ]; then
    cp "$1" "$2"
    return
  fi
  python3 - "$1" "$2" "$removed" "$top" <<'PY'
import re, sys
source, target, port, module = sys.argv[1:]
text = open(source).read()
top = text.index("module " + module)
close = text.index(");", top)
ports = [p.strip() for p in text[text.index("(", top) + 1:close].split(",")]
if port not in ports:
    sys.exit(f"eqcheck: no {port} port in {source}")
header = "module " + module + "(" + ", ".join(p for p in ports if p != port) + ");"
body = text[close + 2:]
output = re.compile(r"\boutput\s+(\[[^\]]+\]\s+)?" + port + r"\s*;")
if re.search(r"\bwire\s+(\[[^\]]+\]\s+)?" + port + r"\s*;", body):
    body, count = output.subn("", body, count=1)
else:
    body, count = output.subn(lambda m: "wire " + (m.group(1) or "") + port + ";", body, count=1)
if count != 1:
    sys.exit(f"eqcheck: no declaration of {port} in {source}")
open(target, "w").write(text[:top] + header + body)
PY
}
remove_port "$work/netlist_full.v" "$work/in/netlist.v"

# The reference is the RTL as read by the same synthesis run, in word cells, with each flip-flop
# under its name in the netlist.
remove_port "$(dirname "$stages")/${top}_words.v" "$work/in/reference.v"

# Take synthesis's inner stages as hints. A netlist with inserted clock gates comes with the hints of
# write_hints beside the stages, whose first lines name the keys that the job needs.
hints_dir=$(dirname "$stages")/hints
extra_keys=""
if [ -f "$hints_dir/hints.lec" ]; then
  cp -r "$hints_dir" "$work/in/stages"
  extra_keys=$(sed -n 's/^# the job needs //p' "$hints_dir/hints.lec")
  echo "eqcheck: hints of the gated netlist, with ${extra_keys:-no extra keys}"
else
  cp -r "$stages" "$work/in/stages"
fi

# job
# Registers pair one to one by name, since synthesis keeps every register of the source.
# coarse_cells is words because the reference holds its logic in word cells. Its named flip-flops
# are what lets the registers pair.
# control_rule is off because the clocks are asynchronous. The crossings and any pulse on a clock
# or reset are left to the clock-domain crossing check of sign-off.
# The test controls are held at 0, so only the functional mode is proved. The chains need a shift
# simulation of their own.
clock_list=$(printf "'%s', " "${clocks[@]}")
constant_list=$(printf "%s: 0, " "${held[@]}")
[ ${#held[@]} -gt 0 ] || constant_list=""
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v']
  - ['in/netlist.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
coarse_cells: words
registers: paired
golden_x: free
clock: [${clock_list%, }]
control_rule: off
constants: {${constant_list%, }}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
$extra_keys
log_file: 'eqcheck.log'
YAML

# prove
echo "eqcheck: proving on $threads threads, log in $work/eqcheck.log"
cd "$work"
status=0
${EQUIV:-eqcheck} --config job.yaml > run.log 2>&1 || status=$?
grep -v 'search is at work' run.log | tail -8
if [ $status -ne 0 ]; then
  echo "eqcheck: FAIL (exit $status)"
  exit 1
fi
echo "eqcheck: PASS"
