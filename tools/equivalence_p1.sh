#!/bin/sh
set -eu
job=$1
folder=$2
shift 2

# The job runs in the real folder behind the build link, with its inputs one folder below,
# because eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$folder"
work=$(realpath "$folder")
inputs=$work/in
rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log" "$work/difference.vcd"
mkdir -p "$inputs"
cells=$(realpath "$(echo $LIB_FILES | cut -d' ' -f1)")

case $job in
netlists)
    golden=$1
    revision=$2
    sram=$(realpath "$ADDITIONAL_LIBS")

    # SRAM clock pins cut in both copies
    # The revision gates each port clock with its chip select, and the macros are compared at
    # their pins, so the clock pins are left open and every other pin is compared.
    python3 - "$SRAM_MACRO" "$golden" "$inputs/golden.v" "$revision" "$inputs/revision.v" <<'PYTHON'
import re, sys
macro = sys.argv[1]
for source, copy in ((sys.argv[2], sys.argv[3]), (sys.argv[4], sys.argv[5])):
    text = open(source).read()
    cuts = []
    def cut(match):
        body, count = re.subn(r"\s*\.clk[01]\([^()]*\),?", "", match.group(0))
        cuts.append(count)
        return re.sub(r",(\s*\);)$", r"\1", body)
    text = re.sub(r"\b" + macro + r"\s+\S+\s*\([^;]*?\);", cut, text)
    if not cuts or any(count != 2 for count in cuts):
        sys.exit(f"equivalence_p1.sh: {source}: {len(cuts)} {macro} instances, clock pins cut {cuts}")
    open(copy, "w").write(text)
    print(f"{source}: clk0 and clk1 cut on {len(cuts)} {macro} instances")
PYTHON

    # Both resets are held inactive, test_mode at 1 so that the core resets come straight from
    # the pins. The gates are open in reset and load registers that the m1 design holds, so the
    # two differ in and after a reset (the bench's reset tests cover that).
    cat > "$work/job.yaml" <<YAML
input_paths: ['in/golden.v', 'in/revision.v']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: ['$cells', '$sram']
mode: replace
clock: ['clk', 'ring_clk']
constants: {scan_en: 0, test_mode: 1, rst_n: 1, ring_rst_n: 1}
control_rule: off
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
YAML
    ;;

wrapper)
    golden_files=$1
    revision_files=$2

    # SRAM model
    # Registers and outputs change only on a rising edge whose chip select is low. The kit's
    # model sets dout to x after every rising edge, which a gated clock cannot match.
    cat > "$inputs/sram_model.v" <<'VERILOG'
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [7:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [7:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:255];

  always @(posedge clk0) begin
    if (!csb0) begin
      if (web0) begin
        dout0 <= mem[addr0];
      end else begin
        if (wmask0[0]) mem[addr0][7:0] <= din0[7:0];
        if (wmask0[1]) mem[addr0][15:8] <= din0[15:8];
        if (wmask0[2]) mem[addr0][23:16] <= din0[23:16];
        if (wmask0[3]) mem[addr0][31:24] <= din0[31:24];
      end
    end
  end

  always @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= mem[addr1];
    end
  end

endmodule
VERILOG

    # reference from the m1 wrapper, netlist from the revision's with the kit's clock gate
    gatesyn ref --top sram_256x32 --lib "$cells" --findings "$inputs/findings.txt" \
        -o "$inputs/golden.v" $golden_files "$inputs/sram_model.v"
    gatesyn --top sram_256x32 --lib "$cells" --same-polarity --mem-max-bits 8192 --threads "$THREADS" \
        -o "$inputs/revision.v" $revision_files "$inputs/sram_model.v"

    cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/revision.v', 'in/golden.v.boxes']
verilog_design1_top: 'sram_256x32'
verilog_design2_top: 'sram_256x32'
liberty_files: ['$cells']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
threads: $THREADS
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
YAML
    ;;

*)
    echo "equivalence_p1.sh: no job '$job' (netlists or wrapper)" >&2
    exit 5
    ;;
esac

cd "$work"
status=0
eqcheck --config job.yaml || status=$?

# verdict
# Exit 2 is no answer within the budget and is reported as undecided, which fails like a
# difference.
python3 - "$status" <<'PYTHON'
import json, sys
status = int(sys.argv[1])
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    report = {}
differences = report.get("comparison", {}).get("differences") or [{}]
if status == 0:
    print("equivalent")
elif status == 1:
    print("not equivalent at " + differences[0].get("golden", "an unnamed point"))
elif status == 2:
    print("undecided: " + (report.get("why") or "no answer within the budget"))
else:
    print(f"no verdict (exit {status}): " + (report.get("why") or "see eqcheck.log"))
PYTHON
exit $status
