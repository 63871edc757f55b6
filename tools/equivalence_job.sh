#!/bin/bash
# eqcheck of a netlist against the RTL (equivalence_job.sh FOLDER NETLIST [mutate])
set -euo pipefail
work=$1
netlist=$2
mutate=${3:-}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
rm -f "$work"/in/* "$work"/spare_flops.txt "$work"/job.yaml "$work"/report.json "$work"/eqcheck.log "$work"/eqcheck.out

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

# Spare cells of the netlist against the list of those that a change used (EQ_SPARES_USED, none when
# unset or empty). A spare counts as used when one of its pins is off its group's tie net. The unused
# flops are counted for the register rule after the proof.
python3 - "$work/in/netlist.v" "${EQ_SPARES_USED:-}" "$work/spare_flops.txt" <<'PYTHON'
import re
import sys

netlist, listing, count_file = sys.argv[1:]
with open(netlist) as source:
    instances = re.findall(r"^\s*(sg13g2_\w+)\s+\\?(spare_\S+)\s*\((.*?)\)\s*;", source.read(),
                           re.MULTILINE | re.DOTALL)
ties = {}
cells = {}
for master, name, body in instances:
    nets = set(re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", body))
    group = re.match(r"spare_\d+_\d+", name).group(0)
    if name == group + "_tie":
        ties[group] = nets
    else:
        cells[name] = (master, group, nets)
failures = []
used = set()
for name, (master, group, nets) in cells.items():
    if group not in ties:
        failures.append(f"{name} has no tie cell in its group")
    elif nets - ties[group]:
        used.add(name)

listed = {}
if listing:
    with open(listing) as source:
        lines = source.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        failures.append(f"{listing} does not begin with its header line")
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not re.fullmatch(r"spare_\S+", fields[0]) or not re.fullmatch(r"sg13g2_\w+", fields[1]):
            failures.append(f"unparsed line in {listing}: {line!r}")
        elif fields[0] in listed:
            failures.append(f"{fields[0]} is listed twice")
        else:
            listed[fields[0]] = fields[1]
for name, master in listed.items():
    if name not in cells:
        failures.append(f"{name} is listed as used but is no spare cell of the netlist")
    elif cells[name][0] != master:
        failures.append(f"{name} is listed as {master} but is {cells[name][0]}")
    elif name not in used:
        failures.append(f"{name} is listed as used but has every pin on its tie net")
for name in sorted(used - set(listed)):
    failures.append(f"{name} is used but not listed")

flops = [name for name, (master, _, _) in cells.items() if re.match(r"sg13g2_s?df", master)]
unused_flops = [name for name in flops if name not in used]
print(f"spare cells: {len(cells)} and {len(ties)} tie cells in the netlist, {len(used)} used, {len(listed)} listed;"
      f" {len(flops)} spare flops, {len(unused_flops)} of them unused")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
with open(count_file, "w") as output:
    output.write(f"{len(unused_flops)}\n")
PYTHON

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

# Unused spare cells drive nothing, so they reach no compared point, and their flops are the only
# registers that the netlist has beyond the reference's. A used spare flop stands for a register that
# the change added to the reference.
if [ $status -eq 0 ]; then
    python3 - report.json spare_flops.txt <<'PYTHON' || status=1
import json
import sys

report, count_file = sys.argv[1:]
with open(count_file) as source:
    unused = int(source.read())
with open(report) as source:
    reference, candidate = json.load(source)["counted"]["stores"]
print(f"registers: {candidate} in the netlist against {reference} in the reference, {unused} unused spare flops")
if candidate - reference != unused:
    sys.exit("FAIL the netlist's registers beyond the reference's are not its unused spare flops")
PYTHON
fi
exit $status
