#!/bin/bash
# eqcheck of a layout netlist against a synthesized one, register by register:
# tools/equiv_paired.sh DIR GOLDEN_NETLIST CANDIDATE_NETLIST
set -euo pipefail
dir=$1
golden=$2
candidate=$3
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

# the scan outputs, tied low in synthesis and driven by the chains in layout, become inner wires
for side in golden candidate; do
    python3 - "${!side}" "$work/in/$side.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(';', 1)
head = re.sub(r'\s*scan_out\s*,', '', head)
head = re.sub(r',\s*scan_out\s*\)', ')', head)
body = re.sub(r'\boutput\s*(\[\d+:\d+\])?\s*scan_out\s*;', lambda m: f'wire {m.group(1) or ""} scan_out;', body, count=1)
open(sys.argv[2], 'w').write(head + ';' + body)
PYTHON
done

{
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: 'flit_dll'"
    echo "verilog_design2_top: 'flit_dll'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "registers: paired"
    echo "clock: ['core_clk', 'pclk', 'scan_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL*']"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
    echo "threads: $threads"
    echo "budget_wall_s: 900"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
