#!/bin/bash
# =============================================================================
# equivalence.sh : eqcheck of a layout netlist against the RTL
# =============================================================================
# Usage: equivalence.sh NETLIST FOLDER
# Environment: TOP, RTL_FILES, STAGES, STD_LIB_SLOW, MACRO_LIBS_SLOW, THREADS.
# Scan shift is held off (scan_en 0) and the scan outputs are taken off
# both designs, since the RTL ties them low. eqcheck refuses a path through
# a link and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. Only exit 0 passes.

set -u
netlist=$1
folder=$2
budget_s=${EQUIV_BUDGET_S:-600}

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
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r"\n\s*scan_out,", "", header)
header = re.sub(r",\s*\n\s*scan_out\s*$", "", header)
if re.search(r"\bscan_out\b", header):
    sys.exit("equivalence.sh: scan_out stays in the port list")
body = text[header_end:]
body, count = re.subn(r"\boutput\s+\[3:0\]\s+scan_out;", "wire [3:0] scan_out;", body)
if count != 1:
    sys.exit("equivalence.sh: no scan_out declaration")
open(target, "w").write(header + body)
PYTHON

cp -r "$(realpath "$STAGES")" "$work/in/stages" || exit 2

lib_list=$(printf "'in/%s', " "${libs[@]}")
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
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
threads: $THREADS
budget_wall_s: $budget_s
JOB

cd "$work" || exit 2
eqcheck --config job.yaml
status=$?
cd "$root"
echo "equivalence.sh: eqcheck exit $status"
exit $status
