#!/bin/sh
set -eu
netlist=$1
folder=$2

# The job runs in the real folder behind the build link, with its inputs one folder below,
# because eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$folder"
work=$(realpath "$folder")
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"
cells=$(realpath "$(echo $LIB_FILES | cut -d' ' -f1)")
# one Liberty file for each SRAM master
sram_options=""
sram_list=""
for lib in $ADDITIONAL_LIBS; do
    path=$(realpath "$lib")
    sram_options="$sram_options --lib $path"
    sram_list="$sram_list, '$path'"
done
stages=$(realpath "$RESULTS_DIR/synth_stages")

# reference from the RTL, without the scan outputs
gatesyn ref --top "$DESIGN_NAME" --lib "$cells" $sram_options --remove-port scan_out \
    --findings "$inputs/findings.txt" -o "$inputs/ref.v" $RTL_FILES

# The RTL ties the scan outputs low and the layout drives them from the chains, so the copy
# of the netlist turns them into plain wires.
python3 - "$netlist" "$inputs/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, sep, rest = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
rest, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
if count != 1:
    sys.exit("eqcheck.sh: no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(head + sep + rest)
PYTHON

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$inputs/findings.txt"; then
    golden_x=dont_care
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: ['$cells'$sram_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['$stages']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
