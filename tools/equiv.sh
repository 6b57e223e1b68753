#!/bin/sh
# Equivalence of the netlists of primula with its RTL (gatesyn ref, eqcheck)
# Words: [--selftest] [--job synth|route] [--netlist FILE] [--work NAME] build folder, then the RTL
# files in order.
# NUM_BANKS and THREADS come from make.
set -eu

# We prove the RTL against synth.v, led by the stages of the same synthesis run, and then synth.v
# against final.v register by register. --job runs one of the two, and the first needs no layout.
# --netlist takes another routed netlist in place of final.v (the hand-off view), and --work names
# the working folder under the build folder.
selftest=0
jobs="synth route"
routed=""
work_name=equiv
while [ $# -gt 0 ]; do
    case $1 in
        --selftest) selftest=1; shift ;;
        --job) jobs=$2; shift 2 ;;
        --netlist) routed=$2; shift 2 ;;
        --work) work_name=$2; shift 2 ;;
        *) break ;;
    esac
done
case $jobs in
    synth|route|"synth route") ;;
    *) echo "equivalence: unknown job '$jobs'"; exit 5 ;;
esac

# eqcheck refuses paths through links and inputs in its own folder.
build=$(realpath "$1") || exit 5
shift
routed=${routed:-$build/final.v}
needed="$build/synth.v $build/stages/hints.lec $build/synth.inputs"
case $jobs in
    *route*) needed="$needed $routed" ;;
esac
for file in $needed; do
    test -s "$file" || { echo "equivalence: $file is missing"; exit 5; }
done
command -v eqcheck > /dev/null || { echo "equivalence: eqcheck is not installed"; exit 5; }

# RTL edited after synthesis makes the first job end as "no answer", so stop here instead.
for file in "$@"; do
    hash=$(sha256sum "$file" | cut -d ' ' -f 1)
    grep -q "^$hash " "$build/synth.inputs" || { echo "equivalence: $file changed after synthesis"; exit 5; }
done

work=$build/$work_name
if [ $selftest -eq 1 ]; then
    work=$build/$work_name-selftest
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
# each netlist that a job checks becomes an OR2x2 of the same flavour. The route job then reads
# the unchanged synth.v, so that each job meets one changed gate.
final_in=/dev/null
case $jobs in
    *route*) final_in=$routed ;;
esac
python3 - "$build/synth.v" "$work/in" "$final_in" $selftest "$jobs" <<'PY' || exit 5
import re, sys

def drop_scan_out(text):
    head, rest = text.split(");", 1)
    head = re.sub(r",\s*scan_out\b", "", head)
    head = re.sub(r"\bscan_out\s*,\s*", "", head)
    rest, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
    if count != 1:
        sys.exit("equivalence: no scan_out port found")
    return head + ");" + rest

def change_gate(text, changed):
    gate = re.search(r"^(\s*)AND2x2_ASAP7_75t_(\w+) (\S+) ", text, re.M)
    if not gate:
        sys.exit("equivalence: no AND2x2 to change for the self-test")
    indent, flavour, name = gate.groups()
    open(changed, "w").write(name.lstrip("\\") + "\n")
    return text[:gate.start()] + f"{indent}OR2x2_ASAP7_75t_{flavour} {name} " + text[gate.end():]

synth_in, folder, final_in, selftest, jobs = sys.argv[1:]
synth = drop_scan_out(open(synth_in).read())
open(f"{folder}/synth.v", "w").write(synth)
if "synth" in jobs.split() and selftest == "1":
    open(f"{folder}/synth_changed.v", "w").write(change_gate(synth, f"{folder}/synth_changed.v.gate"))
if "route" in jobs.split():
    final = drop_scan_out(open(final_in).read())
    if selftest == "1":
        final = change_gate(final, f"{folder}/final.v.gate")
    open(f"{folder}/final.v", "w").write(final)
PY
cp -r "$build/stages" "$work/in/stages" || exit 5

synth_netlist=in/synth.v
synth_budget=300
if [ $selftest -eq 1 ]; then
    synth_netlist=in/synth_changed.v
    # Finding the changed gate takes the first job close to 300 s on a quiet machine and ran out
    # of it once on a loaded one. The self-test asks that the difference be found and named, so
    # it waits longer; the proof itself keeps 300 s and counts no answer as a failure.
    synth_budget=1200
fi

# RTL against the synthesized netlist
# Under golden_x free the netlist must agree whatever an x of the reference holds, so a read past
# the end of an array that some state of the registers reaches leaves this job without an answer.
cat > "$work/synth.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['${synth_netlist}', 'in/ref.v.boxes']
verilog_design1_top: 'primula'
verilog_design2_top: 'primula'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'synth.json'
log_file: 'synth.log'
threads: ${THREADS}
budget_wall_s: ${synth_budget}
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
        0) echo "equivalence, $1: equal ($3 s)" ;;
        1) echo "equivalence, $1: NOT equivalent ($3 s, see $work/$1.log)" ;;
        2) echo "equivalence, $1: no answer within the budget ($3 s), counted as a failure" ;;
        *) echo "equivalence, $1: the checker could not run (exit $2, see $work/$1.run)" ;;
    esac
}

status=0
for job in $jobs; do
    start=$(date +%s)
    job_status=0
    eqcheck --config $job.yaml > $job.run 2>&1 || job_status=$?
    grep -h 'Verdict\|suspect' $job.run | tail -4
    verdict $job $job_status $(( $(date +%s) - start ))
    echo $job_status > $job.status
    if [ $job_status -ne 0 ] && [ $status -eq 0 ]; then
        status=$job_status
    fi
done

# reads past the end of an array, the usual reason for no answer in the first job
if [ $selftest -eq 0 ] && [ "$(cat synth.status 2>/dev/null || echo 0)" -ne 0 ]; then
    sed -n 's/^warning \([^ ]*\): this read of \([^ ]*\) can pass the end of \(\[[^]]*\]\).*/equivalence: \1 reads \2 past the end of \3/p' findings.txt
fi

if [ $selftest -eq 1 ]; then
    result=0
    for job in $jobs; do
        netlist=final.v
        [ $job = route ] || netlist=synth_changed.v
        changed=$(cat in/$netlist.gate)
        job_status=$(cat $job.status)
        if [ "$job_status" -ne 1 ]; then
            echo "equivalence self-test, $job: FAIL, gate $changed changed to OR2x2 gave exit $job_status"
            result=1
        elif ! grep -qF "suspect: $changed " $job.run; then
            echo "equivalence self-test, $job: FAIL, not equivalent but gate $changed is not named"
            result=1
        else
            echo "equivalence self-test, $job: PASS, gate $changed changed to OR2x2 was found"
        fi
    done
    exit $result
fi
exit $status
