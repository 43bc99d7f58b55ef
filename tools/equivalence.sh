#!/bin/bash
# =============================================================================
# equivalence.sh : eqcheck of a layout netlist against the RTL
# =============================================================================
# Usage: equivalence.sh NETLIST FOLDER
# Environment: TOP, RTL_FILES, STAGES, STD_LIB_SLOW, MACRO_LIBS_SLOW, THREADS;
# CLOCKS (the clock ports, "clk ring_clk" if unset) and EQUIV_BUDGET_S (the
# wall-clock budget in seconds, 600 if unset).
# Macros and hardened blocks whose Liberty is in MACRO_LIBS_SLOW are black
# boxes, compared at their pins. Scan shift is held off (scan_en 0) and the
# scan outputs are taken off both designs, since the RTL ties them low or
# takes them from black boxes. eqcheck refuses a path through a link and
# inputs in its own folder, so it runs in the real folder with its inputs
# one level below. Only exit 0 passes, with every compare point proved.

set -u
netlist=$1
folder=$2
budget_s=${EQUIV_BUDGET_S:-600}
clocks=${CLOCKS:-clk ring_clk}

for name in TOP RTL_FILES STAGES STD_LIB_SLOW MACRO_LIBS_SLOW THREADS; do
  if [ -z "${!name:-}" ]; then
    echo "equivalence.sh: $name is not set" >&2
    exit 2
  fi
done
if [ ! -f "$netlist" ] || [ ! -d "$STAGES" ]; then
  echo "equivalence.sh: missing $netlist or $STAGES" >&2
  exit 2
fi

root=$(pwd)
mkdir -p "$folder" || exit 2
work=$(realpath "$folder")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json"
mkdir -p "$work/in" || exit 2

# Inputs: libraries, reference, netlist without scan outputs, stage hints
libs=()
for lib in $STD_LIB_SLOW $MACRO_LIBS_SLOW; do
  cp "$(realpath "$lib")" "$work/in/" || exit 2
  libs+=("$(basename "$lib")")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$work/in/$lib")
done

gatesyn ref --top "$TOP" "${lib_flags[@]}" --remove-port scan_out --threads "$THREADS" \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $RTL_FILES || exit 2

python3 - "$netlist" "$work/in/net.v" <<'PYTHON' || exit 2
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = re.search(r"\bmodule\s+[A-Za-z_][\w$]*\s*\(", text)
if not start:
    sys.exit("equivalence.sh: no module header")
header_end = text.index(");", start.end())
ports = [port.strip() for port in text[start.end():header_end].split(",")]
if "scan_out" not in ports:
    sys.exit("equivalence.sh: no scan_out in the port list")
ports = [port for port in ports if port != "scan_out"]
header = text[:start.end()] + ",\n    ".join(ports)
body = text[header_end:]
body, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out;", r"wire\1 scan_out;", body)
if count != 1:
    sys.exit("equivalence.sh: no scan_out declaration")
open(target, "w").write(header + body)
PYTHON

cp -r "$(realpath "$STAGES")" "$work/in/stages" || exit 2

lib_list=$(printf "'in/%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
threads: $THREADS
budget_wall_s: $budget_s
JOB

# The budget is eqcheck's own; the time-out behind it stops a run that
# overshoots it by more than a minute.
cd "$work" || exit 2
timeout --kill-after=30 $((budget_s + 60)) eqcheck --config job.yaml
status=$?
cd "$root"
echo "equivalence.sh: eqcheck exit $status"

# A pass needs every compare point compared and proved: none open, broken,
# skipped or on one side only, and no difference.
python3 - "$work/report.json" "$status" <<'PYTHON'
import json
import sys

path, status = sys.argv[1], int(sys.argv[2])
meaning = {1: "not equivalent", 2: "no answer (undecided or over budget)", 3: "netlist refused",
           4: "job, library or reference refused", 5: "the tool could not run", 124: "killed after its budget",
           137: "killed after its budget"}
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    report = None
    problems = [f"no report ({error})"]
else:
    problems = []
if status != 0:
    print(f"equivalence: FAIL, {meaning.get(status, 'exit %d' % status)} (exit {status})")
    sys.exit(status)
if report is None:
    print(f"equivalence: FAIL, {problems[0]}")
    sys.exit(2)

if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
    problems.append(f"verdict {report.get('verdict')}")
for design in report.get("designs", []):
    points = design["compare_points"]
    for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch", "pass_through"):
        if points.get(key):
            problems.append(f"{points[key]} {key} compare points in the {design['role']}")
    for key, count in points.get("skipped", {}).items():
        if count:
            problems.append(f"{count} compare points skipped ({key}) in the {design['role']}")
comparison = report.get("comparison", {})
comparable = comparison.get("compare_points_comparable", 0)
compared = comparison.get("compare_points_compared", -1)
if compared != comparable or comparable == 0:
    problems.append(f"{compared} of {comparable} compare points compared")
if comparison.get("differences_found"):
    problems.append(f"{comparison['differences_found']} differences")
if problems:
    print("equivalence: FAIL, " + "; ".join(problems))
    sys.exit(2)

counted = report.get("counted", {})
resources = report.get("resources", {})
outputs = counted.get("outputs_compared", 0)
box_pins = counted.get("box_pins_compared", 0)
boxes = [item.rsplit(": ", 1)[-1] for item in report.get("assumes", []) if item.startswith("boxes")]
print(f"equivalence: PASS, {compared} compare points proved ({outputs} outputs, {box_pins} pins of "
      f"{boxes[0] if boxes else 0} black boxes, {compared - outputs - box_pins} others), "
      f"{counted.get('stores', ['?'])[0]} registers, {resources.get('wall_s', 0):.0f} s, "
      f"{resources.get('peak_rss_mb')} MB")
PYTHON
