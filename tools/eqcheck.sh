#!/usr/bin/env bash
# =============================================================================
# eqcheck.sh : placed netlist against the RTL, with eqcheck
# =============================================================================

# eqcheck refuses paths through a link and inputs in its working folder, so it
# runs in the work folder's real path, with its inputs one folder below.

set -euo pipefail

work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
pred_points=$4
shift 4
libraries=()
while [ "$1" != "--" ]; do
    libraries+=("$(realpath "$1")")
    shift
done
shift
sources=("$@")

rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Reference without the scan outputs, which only the stitched chains drive
lib_flags=()
for library in "${libraries[@]}"; do
    lib_flags+=(--lib "$library")
done
(cd "$OLDPWD" && gatesyn ref --top yucamane_irc -G "PRED_POINTS=$pred_points" "${lib_flags[@]}" \
    --remove-port scan_out -o "$work/in/reference.v" "${sources[@]}") > reference.log 2>&1

# Placed netlist with scan_out taken off as well
python3 - "$netlist" in/placed.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r"module\s+yucamane_irc\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in module.group(1).split(",") if p.strip() != "scan_out"]
text = text[:module.start(1)] + ", ".join(ports) + text[module.end(1):]
text = re.sub(r"^\s*output\s+(\[\d+:\d+\]\s+)?scan_out\s*;\s*$", "  wire \\1scan_out;", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" in/stages

library_list=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: 'yucamane_irc'
verilog_design2_top: 'yucamane_irc'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['pix_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1']
hints: ['in/stages']
report_json: 'report.json'
budget_wall_s: 1200
threads: ${THREADS:-8}
JOB

# The verdict in one word in the work folder's verdict file, for callers that
# must tell a proved difference from a run that decided nothing
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
if [ $status -eq 0 ] && grep -q "Verdict: EQUIVALENT" eqcheck.log; then
    echo EQUIVALENT > verdict
elif grep -q "Verdict: NOT-EQUIVALENT" eqcheck.log; then
    echo DIFFERENT > verdict
else
    echo UNDECIDED > verdict
fi
grep -h "Verdict" eqcheck.log || tail -20 eqcheck.log
exit $status
