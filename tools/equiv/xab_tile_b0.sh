#!/bin/sh
# Tile equivalence of the respin, with the slices as boxes
# Usage: xab_tile_b0.sh WORK NETLIST STAGES A0_STAGES SOURCES...
set -e

# The checker refuses paths through links, so work in the real folder
work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
a0_stages=$(realpath "$4")
shift 4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"
libs=""
for vt in ${EQUIV_THRESHOLDS:-RVT LVT}; do
  for file in "$lib_dir"/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*; do
    libs="$libs $file"
  done
done
libs="$libs $lib_dir/fakeram_256x128.lib"

# Write the reference without the scan outputs, which the RTL ties low at the top
echo "Equivalence: writing the reference"
lib_flags=""
for file in $libs; do
  lib_flags="$lib_flags --lib $file"
done
gatesyn ref --top xab_tile $lib_flags --blackbox xab_slice --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Turn the stitched scan outputs of the netlist into inner wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("module xab_tile")
end = text.index(");", start)
ports = [port.strip() for port in text[start:end].split("(", 1)[1].split(",")]
header = "module xab_tile (" + ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:start] + header + text[end:]
text = re.sub(r"^(\s*)output(\s+\[23:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" "$work/in/stages"
cp -r "$a0_stages" "$work/in/stages_a0"

# Two clocks, so the control rule is off and the crossings are left to the sign-off.
# The netlist is the routed A0 with the spares wired, so the A0 synthesis stages guide the
# unchanged logic and the B0 stages the change; with the B0 stages alone no relation is found.
lib_list=$(for file in $libs; do printf "'%s', " "$file"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'xab_tile'
verilog_design2_top: 'xab_tile'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_fabric']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages', 'in/stages_a0']
threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "Equivalence: checking $(basename "$netlist") against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "Equivalence: equal" ;;
  1) echo "Equivalence: not equal" ;;
  *) echo "Equivalence: no answer (exit $status)" ;;
esac
exit $status
