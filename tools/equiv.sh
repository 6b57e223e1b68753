#!/bin/sh
# Equivalence of the routed netlist of primula with its RTL (gatesyn ref, eqcheck)
# Words: build folder, then the RTL files in order. NUM_BANKS and THREADS come from make.
set -eu

# eqcheck refuses paths through links and inputs in its own folder.
build=$(realpath "$1")
shift
work=$build/equiv
rm -rf "$work"
mkdir -p "$work/in"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in LVT RVT SLVT; do
    libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib"
lib_flags=""
lib_list=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
    lib_list="$lib_list'$lib', "
done

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top primula -G NUM_BANKS=$NUM_BANKS $lib_flags --remove-port scan_out \
    --findings "$work/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 5; }

# The routed netlist loses the scan outputs too; the chains stay and are held off by scan_en.
python3 - "$build/final.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
rest = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
cp -r "$build/stages" "$work/in/stages"

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'primula'
verilog_design2_top: 'primula'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS}
budget_wall_s: 2400
YAML

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equivalence: routed netlist equals the RTL" ;;
    1) echo "equivalence: NOT equivalent (see $work/eqcheck.log)" ;;
    2) echo "equivalence: no answer within the budget, counted as a failure" ;;
    *) echo "equivalence: the checker could not run (exit $status)" ;;
esac
exit $status
