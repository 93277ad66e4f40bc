#!/bin/sh
# Slice equivalence check
# Usage: xab_slice.sh WORK NETLIST STAGES SOURCES...
set -e

# The checker refuses paths through links, so work in the real folder
work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"
libs=""
for vt in LVT RVT SLVT; do
  for file in "$lib_dir"/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*; do
    libs="$libs $file"
  done
done
libs="$libs $lib_dir/fakeram_256x64.lib"

# Write the reference without the scan outputs, which the RTL ties low
echo "Equivalence: writing the reference"
lib_flags=""
for file in $libs; do
  lib_flags="$lib_flags --lib $file"
done
gatesyn ref --top xab_slice $lib_flags --remove-port scan_out --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Turn the stitched scan outputs of the netlist into inner wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("module xab_slice")
end = text.index(");", start)
ports = [port.strip() for port in text[start:end].split("(", 1)[1].split(",")]
header = "module xab_slice (" + ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:start] + header + text[end:]
text = re.sub(r"^(\s*)output(\s+\[3:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" "$work/in/stages"

lib_list=$(for file in $libs; do printf "'%s', " "$file"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'xab_slice'
verilog_design2_top: 'xab_slice'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Start the proof from a reset where a register has none of its own and takes its value from one
# that has, as the respin's pass-over count does
if [ -n "${EQUIV_RESET:-}" ]; then
  printf "reset: {%s: 0}\nreset_cycles: 3\n" "$EQUIV_RESET" >> "$work/job.yaml"
fi

echo "Equivalence: checking $(basename "$netlist") against the RTL"
cd "$work"
eqcheck --config job.yaml
