#!/bin/bash
# Proves a layout netlist of fba equal to the RTL with eqcheck
set -euo pipefail
netlist=$(realpath "$1")
work=$2
sources_root=$(realpath "$3")
rtl_files=$4
threads=${5:-8}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

lib_args=()
lib_list=()
# LVT and RVT logic, and the clock tree's SLVT buffers
for vt in L R SL; do
  case $vt in L) name=LVT ;; R) name=RVT ;; SL) name=SLVT ;; esac
  for file in AO_${name}_SS_nldm_211120.lib.gz INVBUF_${name}_SS_nldm_220122.lib.gz OA_${name}_SS_nldm_211120.lib.gz \
              SIMPLE_${name}_SS_nldm_211120.lib.gz SEQ_${name}_SS_nldm_220123.lib; do
    lib_args+=(--lib "$libs/asap7sc7p5t_$file")
    lib_list+=("'$libs/asap7sc7p5t_$file'")
  done
done

# Reference from the RTL, with the macros as boxes; the scan outputs are tied in the RTL and driven by the chains in the layout
sources=()
for file in $rtl_files; do sources+=("$sources_root/$file"); done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_64x256; do
  lib_args+=(--lib "$libs/$macro.lib")
  lib_list+=("'$libs/$macro.lib'")
done
gatesyn ref --top fba "${lib_args[@]}" --remove-port scan_out --all-boxes --findings findings.txt -o in/ref.v "${sources[@]}" > ref.log 2>&1 || { tail ref.log; exit 4; }

# Netlist without the scan outputs
python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
found = re.search(r"module\s+fba\s*\((.*?)\);", text, flags=re.S)
ports = [name.strip() for name in found.group(1).split(",") if name.strip() != "scan_out"]
body = text[found.end():]
body = re.sub(r"output\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out_chain;", body)
body = re.sub(r"\bscan_out\[", "scan_out_chain[", body)
open(sys.argv[2], "w").write(text[:found.start()] + "module fba (" + ",\n    ".join(ports) + ");" + body)
PY

cp -r "$sources_root/../stages" in/stages 2>/dev/null || true

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'fba'
verilog_design2_top: 'fba'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

eqcheck --config job.yaml
