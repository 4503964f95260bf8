#!/bin/sh
set -eu
netlist=$(realpath "$1")
work=$(realpath -m "$2")
shift 2
synth=$(dirname "$netlist")/synth.v
lib_dir=$PLATFORM_DIR/lib/NLDM
libs="$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib"
lib_list=""
for lib in $libs; do
  lib_list="$lib_list'$lib', "
done
lib_list=${lib_list%, }

# eqcheck refuses inputs in its working folder and paths through links
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

# the scan chains are stitched after synthesis, so the placed netlist is
# compared without its scan outputs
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

# step one: the RTL against the synthesized netlist, register by register
gatesyn tools/reference.tcl "$work/rtl/reference" "$@" > "$work/rtl/reference.log" 2>&1 \
  || { tail -20 "$work/rtl/reference.log"; exit 1; }
# the names of the word-level design fit only the netlist of the same run
if ! cmp -s "$work/rtl/reference/synth.v" "$synth"; then
  echo "equivalence: $synth is not the netlist that synthesis makes of this RTL"
  exit 1
fi
cp "$work/rtl/reference/words.v" "$work/rtl/in/words.v"
cp "$synth" "$work/rtl/in/synth.v"
cat > "$work/rtl/job.yaml" <<JOB
input_paths:
  - ['in/words.v']
  - ['in/synth.v']
verilog_design1_top: 'riobamba_ece'
verilog_design2_top: 'riobamba_ece'
liberty_files: [$lib_list]
coarse_cells: words
registers: paired
golden_x: free
clock: ['clk', 'clk_ring']
control_rule: off
budget_wall_s: 300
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
    # an open proof of a step that the pending list names lets the run go on,
    # but a difference never does
    if [ "$status" -eq 2 ] && grep -q "^equivalence_$step " signoff/pending 2>/dev/null; then
      echo "equivalence: the $step step ended with $status and is open in signoff/pending"
    else
      echo "equivalence: the $step step ended with $status (0 is a proof)"
      failed=1
    fi
  fi
done
exit $failed
