#!/bin/bash
# eqcheck of a netlist against the RTL (equivalence_job.sh FOLDER NETLIST [mutate])
set -euo pipefail
work=$1
netlist=$2
mutate=${3:-}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
rm -f "$work"/in/* "$work"/job.yaml "$work"/report.json "$work"/eqcheck.log "$work"/eqcheck.out

liberty=()
library_options=()
for library in $EQ_LIBS; do
    liberty+=("$(readlink -f "$library")")
    library_options+=(--lib "$(readlink -f "$library")")
done

# Reference without the outputs that the RTL ties off
removed=()
for port in $EQ_REMOVED_PORTS; do
    removed+=(--remove-port "$port")
done
"$GATESYN" ref --top "$EQ_TOP" $EQ_PARAMETERS "${library_options[@]}" "${removed[@]}" --threads "$EQ_THREADS" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" $EQ_RTL

tclsh "$(dirname "$0")/equivalence_netlist.tcl" "$netlist" "$work/in/netlist.v" "$EQ_TOP" "$EQ_REMOVED_PORTS" $mutate

# Job, with the lists and maps of its format
list() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}
map() {
    local items=()
    for item in "$@"; do
        items+=("${item%=*}: ${item#*=}")
    done
    local IFS=,
    echo "{${items[*]}}"
}

# Registers are compared free from a reset. A paired job fails on the registers with a set, which the kit
# can only build as a flop with a clear that stores the complement, and eqcheck takes complements only
# beside plain controls, which the scan_mode multiplexer on every clear rules out.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: $EQ_TOP
verilog_design2_top: $EQ_TOP
liberty_files: $(list "${liberty[@]}")
coarse_cells: true
registers: free
mode: reset
reset: $(map $EQ_RESETS)
reset_cycles: 1
clock: $(list $EQ_CLOCKS)
control_rule: off
constants: $(map $EQ_CONSTANTS)
threads: $EQ_THREADS
budget_wall_s: $EQ_BUDGET
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
start=$SECONDS
status=0
"$EQCHECK" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h -E 'Verdict:|Found difference for|diagnosis: suspect' eqcheck.out || tail -5 eqcheck.out
echo "eqcheck: exit $status after $((SECONDS - start)) s, in $work"

# Spare cells drive nothing, so they reach no compared point; their flops are the only registers that
# the netlist has beyond the reference's
if [ $status -eq 0 ]; then
    python3 - in/netlist.v report.json <<'PYTHON' || status=1
import json
import re
import sys

netlist, report = sys.argv[1:]
with open(netlist) as source:
    cells = re.findall(r"^\s*(sg13g2_\w+)\s+\\?(spare_\S+)", source.read(), re.MULTILINE)
flops = sum(1 for master, name in cells if re.match(r"sg13g2_s?df", master))
with open(report) as source:
    reference, candidate = json.load(source)["counted"]["stores"]
print(f"spare cells: {len(cells)} in the netlist, {flops} of them flops, reaching no compared point;"
      f" registers {candidate} in the netlist against {reference} in the reference")
if candidate - reference != flops:
    sys.exit("FAIL the netlist's registers beyond the reference's are not its spare flops")
PYTHON
fi
exit $status
