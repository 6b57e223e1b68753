#!/bin/sh
# Equivalence of the routed netlist of primula with its RTL (gatesyn ref, eqcheck)
# Words: [--selftest] build folder, then the RTL files in order. NUM_BANKS and THREADS come from make.
set -eu

# We prove the RTL against synth.v, led by the stages of the same synthesis run, and then synth.v
# against final.v register by register. One job from the RTL straight to final.v also passes, but
# a wrong gate in the layout then ends as "no answer" instead of "not equivalent".
selftest=0
if [ "${1:-}" = "--selftest" ]; then
    selftest=1
    shift
fi

# eqcheck refuses paths through links and inputs in its own folder.
build=$(realpath "$1") || exit 5
shift
for file in "$build/synth.v" "$build/final.v" "$build/stages/hints.lec" "$build/synth.inputs"; do
    test -s "$file" || { echo "equivalence: $file is missing"; exit 5; }
done
command -v eqcheck > /dev/null || { echo "equivalence: eqcheck is not installed"; exit 5; }

# RTL edited after synthesis makes the first job end as "no answer", so stop here instead.
for file in "$@"; do
    hash=$(sha256sum "$file" | cut -d ' ' -f 1)
    grep -q "^$hash " "$build/synth.inputs" || { echo "equivalence: $file changed after synthesis"; exit 5; }
done

work=$build/equiv
if [ $selftest -eq 1 ]; then
    work=$build/equiv-selftest
fi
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

# netlist copies without scan_out
# The chains stay in final.v and are held off by scan_en. In the self-test the first AND2x2 of
# the routed copy becomes an OR2x2 of the same flavour.
python3 - "$build/synth.v" "$work/in/synth.v" "$build/final.v" "$work/in/final.v" $selftest <<'PY' || exit 5
import re, sys

def drop_scan_out(text):
    head, rest = text.split(");", 1)
    head = re.sub(r",\s*scan_out\b", "", head)
    head = re.sub(r"\bscan_out\s*,\s*", "", head)
    rest, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
    if count != 1:
        sys.exit("equivalence: no scan_out port found")
    return head + ");" + rest

synth_in, synth_out, final_in, final_out, selftest = sys.argv[1:]
open(synth_out, "w").write(drop_scan_out(open(synth_in).read()))
text = drop_scan_out(open(final_in).read())
if selftest == "1":
    gate = re.search(r"^(\s*)AND2x2_ASAP7_75t_(\w+) (\S+) ", text, re.M)
    if not gate:
        sys.exit("equivalence: no AND2x2 to change for the self-test")
    indent, flavour, name = gate.groups()
    text = text[:gate.start()] + f"{indent}OR2x2_ASAP7_75t_{flavour} {name} " + text[gate.end():]
    open(final_out + ".changed", "w").write(name.lstrip("\\") + "\n")
open(final_out, "w").write(text)
PY
cp -r "$build/stages" "$work/in/stages" || exit 5

# RTL against the synthesized netlist
# The RTL reads past the end of some arrays, which gives x (see findings.txt), so an x of
# the reference may take any value.
cat > "$work/synth.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: 'primula'
verilog_design2_top: 'primula'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'synth.json'
log_file: 'synth.log'
threads: ${THREADS}
budget_wall_s: 300
YAML

# synthesized against routed netlist
# The scan flops read their neighbours at SI, which the control rule counts as new readers
# even with scan_en held low, so the rule is off here. The first job keeps it.
cat > "$work/route.yaml" <<YAML
input_paths:
  - ['in/synth.v']
  - ['in/final.v']
verilog_design1_top: 'primula'
verilog_design2_top: 'primula'
liberty_files: [${lib_list%, }]
mode: strict
clock: ['clk']
constants: {scan_en: 0}
control_rule: off
report_json: 'route.json'
log_file: 'route.log'
threads: ${THREADS}
budget_wall_s: 300
YAML

cd "$work"
verdict() {
    case $2 in
        0) echo "equivalence, $1: equal" ;;
        1) echo "equivalence, $1: NOT equivalent (see $work/$1.log)" ;;
        2) echo "equivalence, $1: no answer within the budget, counted as a failure" ;;
        *) echo "equivalence, $1: the checker could not run (exit $2, see $work/$1.run)" ;;
    esac
}

start=$(date +%s)
synth_status=0
eqcheck --config synth.yaml > synth.run 2>&1 || synth_status=$?
grep -h 'Verdict' synth.run | tail -1
verdict synth $synth_status

route_status=0
eqcheck --config route.yaml > route.run 2>&1 || route_status=$?
grep -h 'Verdict\|suspect' route.run | tail -4
verdict route $route_status
echo "equivalence: $(( $(date +%s) - start )) s"

status=$synth_status
if [ $status -eq 0 ]; then
    status=$route_status
fi

if [ $selftest -eq 1 ]; then
    changed=$(cat in/final.v.changed)
    if [ $status -eq 1 ] && grep -qF "suspect: $changed " route.run; then
        echo "equivalence self-test: PASS, gate $changed changed to OR2x2 was found"
        exit 0
    fi
    echo "equivalence self-test: FAIL, gate $changed changed to OR2x2 gave exit $status"
    exit 1
fi
exit $status
