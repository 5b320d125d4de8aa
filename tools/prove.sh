#!/bin/sh
# usage: tools/prove.sh TOP NETLIST WORK_DIR ?SYNTHESIS_STAGES?
# Proves a synthesized or placed netlist equal to the RTL with scan_en held low. The scan
# outputs come off the reference and off a copy of the netlist, because only the netlist
# has chains. The checker refuses paths through links, so it runs in the real folder.
# SPARES_USED names a fix's list of the spare cells that it took, which stay in the copy.
set -eu

top=$1
netlist=$2
mkdir -p "$3/inputs"
work=$(realpath "$3")
kit=/opt/orfs/flow/platforms/asap7/lib/NLDM

boxes=""
clocks="'core_clk'"
cell_libraries="--lib $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
if [ "$top" = vsb_top ]; then
    # the reset synchronisers' bypass is built from kit cells in the RTL
    cell_libraries="$cell_libraries --lib $(ls $kit/asap7sc7p5t_INVBUF_RVT_SS_*.lib*) --lib $(ls $kit/asap7sc7p5t_AO_RVT_SS_*.lib*)"
    boxes="--blackbox vsb_tile --blackbox fakeregfile_64x64 --blackbox fakeregfile_128x64 model/macros/fakeregfile_64x64.sv model/macros/fakeregfile_128x64.sv model/macros/vsb_macro_fault_pkg.sv"
    clocks="'core_clk', 'fabric_clk'"
fi
gatesyn ref --top "$top" $cell_libraries $boxes \
    --remove-port scan_out -o "$work/inputs/reference.v" --findings "$work/findings.txt" rtl/*.sv

python3 - "$top" "$netlist" "$work/inputs/netlist.v" <<'END'
import re, sys
top, source, target = sys.argv[1:]
text = open(source).read()
start = text.index("module %s" % top)
end = text.index(";", start)
ports = [port.strip() for port in text[text.index("(", start) + 1:text.rindex(")", start, end)].split(",")]
head = "module %s (%s);" % (top, ", ".join(port for port in ports if port != "scan_out"))
text = text[:start] + head + text[end + 1:]
text = re.sub(r"\boutput\s+(\[\d+:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
open(target, "w").write(text)
END
# Spare cells come off the copy too, once seen to reach nothing that the proof looks at.
python3 "$(dirname "$(realpath "$0")")/../scripts/strip_spares.py" ${SPARES_USED:+--used "$SPARES_USED"} "$work/inputs/netlist.v"

libraries=$(ls $kit/asap7sc7p5t_AO_*VT_SS_*.lib.gz $kit/asap7sc7p5t_INVBUF_*VT_SS_*.lib.gz \
    $kit/asap7sc7p5t_OA_*VT_SS_*.lib.gz $kit/asap7sc7p5t_SEQ_*VT_SS_*.lib \
    $kit/asap7sc7p5t_SIMPLE_*VT_SS_*.lib.gz | sed "s/.*/'&'/" | paste -sd, -)

cat > "$work/job.yaml" <<END
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
budget_wall_s: 1200
threads: ${THREADS:-4}
report_json: 'report.json'
END
if [ "$top" = vsb_top ]; then
    # Functional mode holds test_mode low too. The top's data registers have no reset, and
    # the check may pick what each holds once the reset is seen, so this proof covers the
    # states that follow a reset, not every register value. PROOF_UNSET_REGISTERS=fixed
    # lets them power up as anything instead, which still leaves out the states that no
    # reset leads to.
    sed -i "s/^constants: .*/constants: {scan_en: 0, test_mode: 0}/" "$work/job.yaml"
    echo "unset_registers: ${PROOF_UNSET_REGISTERS:-chosen_after_reset}" >> "$work/job.yaml"
    echo "control_rule: off" >> "$work/job.yaml"
    echo "reset: {core_rst_n: 0, fabric_rst_n: 0}" >> "$work/job.yaml"
    echo "reset_cycles: 4" >> "$work/job.yaml"
fi
if [ $# -gt 3 ]; then
    echo "hints: ['$(realpath "$4")']" >> "$work/job.yaml"
fi

cd "$work"
exec eqcheck --config job.yaml
