#!/bin/bash
# eqcheck of a layout netlist against the RTL: tools/equiv.sh DIR NETLIST STAGES FILE_LIST
set -euo pipefail
dir=$1
netlist=$2
stages=$3
file_list=$4
threads=${FLOW_THREADS:-8}

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$dir")
rm -rf "$work"
mkdir -p "$work/in"

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for group in AO INVBUF OA SIMPLE; do
    for vt in RVT LVT; do
        libs+=("$(ls $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1)")
    done
done
libs+=("$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
for macro in fakeram7_256x256 fakeram_256x64 fakeregfile_64x64; do
    libs+=("$kit/$macro.lib")
done

# reference without the scan outputs, which the RTL ties low
TMPDIR=/tmp gatesyn ref --top flit_dll --remove-port scan_out --threads "$threads" \
    $(printf -- '--lib %s ' "${libs[@]}") -o "$work/in/ref.v" --findings "$work/findings.txt" \
    $(cat "$file_list") > "$work/ref.log" 2>&1

# the netlist's scan outputs become inner wires
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(';', 1)
head = re.sub(r'\s*scan_out\s*,', '', head)
body = re.sub(r'\boutput\s*(\[7:0\])\s*scan_out\s*;', r'wire \1 scan_out;', body, count=1)
open(sys.argv[2], 'w').write(head + ';' + body)
PYTHON
cp -r "$stages" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'flit_dll'"
    echo "verilog_design2_top: 'flit_dll'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'pclk', 'scan_clk']"
    echo "mode: settled"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL*']"
    echo "hints: ['in/stages']"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
    echo "threads: $threads"
    echo "budget_wall_s: 900"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
