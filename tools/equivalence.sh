#!/bin/sh
# proves a placed netlist equal to the RTL, in functional mode
set -eu
netlist=$(realpath "$1")
work=$(realpath -m "$2")
shift 2
lib_dir=$PLATFORM_DIR/lib/NLDM
libs="$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib"
stages=$(realpath "$(dirname "$netlist")")/synth_stages

# eqcheck refuses inputs in its working folder and paths through links
rm -rf "$work"
mkdir -p "$work/in"
lib_words=""
for lib in $libs; do
  lib_words="$lib_words --lib $lib"
done
gatesyn ref --top riobamba_ece $lib_words --remove-port scan_out -o "$work/in/reference.v" \
  --findings "$work/in/reference.findings" "$@" > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }

# the scan outputs leave the copy of the netlist as they left the reference
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*assign scan_out\[\d+\] = [^;]+;", "", text)
text = re.sub(r"\n\s*output \[9:0\] scan_out;", "", text)
text = re.sub(r",\s*scan_out\);", ");", text)
open(sys.argv[2], "w").write(text)
PYTHON

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'riobamba_ece'
verilog_design2_top: 'riobamba_ece'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'clk_ring']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['$stages']
budget_wall_s: 1800
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: eqcheck ended with $status (0 is a proof)"
  exit 1
fi
