#!/bin/sh
set -eu
netlist=$(realpath "$1")
work=$(realpath -m "$2")
shift 2
synth=$(dirname "$netlist")/synth.v
stages=$(dirname "$netlist")/synth_stages
lib_dir=$PLATFORM_DIR/lib/NLDM
libs="$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib"
lib_words=""
lib_list=""
for lib in $libs; do
  lib_words="$lib_words --lib $lib"
  lib_list="$lib_list'$lib', "
done
lib_list=${lib_list%, }

# eqcheck refuses inputs in its working folder and paths through links
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

# the scan outputs leave both netlists as they leave the reference
strip_scan_out() {
  python3 - "$1" "$2" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*assign scan_out\[\d+\] = [^;]+;", "", text)
text = re.sub(r"\n\s*output \[9:0\] scan_out;", "", text)
text = re.sub(r",\s*scan_out\);", ");", text)
text = re.sub(r"\(scan_out\[\d+\]\)", "()", text)
open(sys.argv[2], "w").write(text)
PYTHON
}

# step one: the RTL against the synthesized netlist, guided by synthesis
gatesyn ref --top riobamba_ece $lib_words --remove-port scan_out -o "$work/rtl/in/reference.v" \
  --findings "$work/rtl/in/reference.findings" "$@" > "$work/rtl/reference.log" 2>&1 \
  || { tail -20 "$work/rtl/reference.log"; exit 1; }
strip_scan_out "$synth" "$work/rtl/in/synth.v"
cat > "$work/rtl/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/synth.v', 'in/reference.v.boxes']
verilog_design1_top: 'riobamba_ece'
verilog_design2_top: 'riobamba_ece'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'clk_ring']
control_rule: off
reset: {rst_n: 0, rst_ring_n: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
hints: ['$stages']
budget_wall_s: 900
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# step two: the synthesized netlist against the placed one, scan held off
strip_scan_out "$synth" "$work/layout/in/synth.v"
strip_scan_out "$netlist" "$work/layout/in/placed.v"
cat > "$work/layout/job.yaml" <<JOB
input_paths:
  - ['in/synth.v']
  - ['in/placed.v']
verilog_design1_top: 'riobamba_ece'
verilog_design2_top: 'riobamba_ece'
liberty_files: [$lib_list]
clock: ['clk', 'clk_ring']
control_rule: off
mode: replace
golden_x: free
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
budget_wall_s: 900
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

failed=0
for step in rtl layout; do
  (
    cd "$work/$step"
    status=0
    eqcheck --config job.yaml > run.log 2>&1 || status=$?
    echo $status > status
  ) &
done
wait
for step in rtl layout; do
  status=$(cat "$work/$step/status")
  grep "Verdict" "$work/$step/run.log" | tail -1 | sed "s/^.*Verdict/$step: Verdict/" | cut -c1-300
  if [ "$status" -ne 0 ]; then
    # a step that the pending list names is reported but lets the run go on
    if grep -q "^equivalence_$step " signoff/pending 2>/dev/null; then
      echo "equivalence: the $step step ended with $status and is open in signoff/pending"
    else
      echo "equivalence: the $step step ended with $status (0 is a proof)"
      failed=1
    fi
  fi
done
exit $failed
