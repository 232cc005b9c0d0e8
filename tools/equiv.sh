#!/usr/bin/env bash
# usage: tools/equiv.sh FLOW_BUILD WORK [bad]
# With "bad", one AND2 of the routed netlist becomes an OR2, and the run
# passes only if the check finds the two designs different.
set -euo pipefail

flow_build=$1
work=$2
variant=${3:-routed}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-1800}
platform=${PLATFORM_DIR:?}
top=tdmap

fail() {
    echo "equivalence: FAIL: $*" >&2
    exit 1
}

# The check refuses paths through symbolic links, and build/ is often one.
flow_build=$(realpath -e "$flow_build") || fail "no flow build folder $1"
database=$flow_build/${EQUIV_STAGE:-final}/$top.odb
stages=$flow_build/synth/stages
if [ -f "$flow_build/synth/hints/hints.lec" ]; then
    stages=$flow_build/synth/hints
fi
for input in "$database" "$stages/hints.lec"; do
    test -f "$input" || fail "missing $input"
done
mkdir -p "$work"
work=$(realpath -e "$work")
case $work/ in
    "$(dirname "$database")"/*|"$stages"/*) fail "work folder $work lies among the flow's own files" ;;
esac

# snapshot
# The database and the synthesis stages are copied together, because the
# flow may rewrite either while the check runs.
rm -rf "$work/inputs" "$work/report.json" "$work/$variant.log"
mkdir -p "$work/inputs"
cp "$database" "$work/$top.odb"
cp -r "$stages" "$work/inputs/stages"
sha256sum "$work/$top.odb" > "$work/inputs/database.sha256"

# routed netlist
EQUIV_DB=$work/$top.odb EQUIV_NETLIST=$work/$top.routed.v EQUIV_COMPARED=$work/inputs/$top.v \
    ${LAYOUT_TOOL:-laypnr} -exit -no_splash -threads "$threads" -log "$work/netlist.log" \
    tools/equiv_netlist.tcl > /dev/null || { tail -20 "$work/netlist.log"; fail "no netlist from $database"; }
rm -f "$work/$top.odb"
test -s "$work/inputs/$top.v" || fail "empty netlist"
candidate=inputs/$top.v

if [ "$variant" = bad ]; then
    candidate=inputs/$top.bad.v
    awk '!done && /^ AND2x2_ASAP7_75t_/ && !/scan_out_gate/ { sub(/AND2x2/, "OR2x2"); done = 1 } { print }' \
        "$work/inputs/$top.v" > "$work/$candidate"
    changed=$(diff "$work/inputs/$top.v" "$work/$candidate" | grep -c '^>' || true)
    [ "$changed" = 1 ] || fail "the bad netlist differs in $changed lines, not 1"
    diff "$work/inputs/$top.v" "$work/$candidate" | sed -n 's/^> //p' | sed 's/^/equivalence: changed /'
fi

# libraries as in synthesis, every threshold at the slow corner, macros last
libraries=()
for vt in LVT RVT SLVT; do
    libraries+=(
        "$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
        "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
        "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
        "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
        "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    )
done
libraries+=("$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeram7_256x32.lib")
library_options=()
for library in "${libraries[@]}"; do
    test -f "$library" || fail "missing $library"
    library_options+=(--lib "$library")
done

# reference from the RTL, without the scan outputs
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
${SYNTH_TOOL:-gatesyn} ref --top $top "${library_options[@]}" --remove-port scan_out \
    --findings "$work/inputs/findings.txt" --threads "$threads" -o "$work/inputs/ref.v" "${rtl[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; fail "no reference"; }
if grep -q '^stop' "$work/inputs/findings.txt"; then
    grep '^stop' "$work/inputs/findings.txt"
    fail "the reference was refused"
fi

# job
# The reset holds test_mode at 0 as well, so that every clock comes from its
# functional pin while the synchronizers clear. It is free afterwards.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/$variant.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['$candidate', 'inputs/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${library_list%, }]
mode: replace
coarse_cells: true
golden_x: dont_care
clock: [core_clk, cfg_clk, scan_clk]
reset: {core_rst_n: 0, cfg_rst_n: 0, test_mode: 0}
reset_cycles: 8
constants: {scan_en: 0}
control_rule: off
clock_gates: as_enables
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: $variant.log
EOF

# proof
cd "$work"
start=$(date +%s)
set +e
timeout $((wall + 600)) ${EQUIV_TOOL:-eqcheck} --config "$variant.yaml" > "$variant.out" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -E 'Verdict|diagnosis' "$variant.out" | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' || true
echo "equivalence: $variant netlist, exit $status after $seconds s"

if [ "$variant" = bad ]; then
    [ "$status" = 1 ] || fail "the changed netlist was not found different (exit $status)"
    echo "equivalence: PASS: the changed netlist was found different"
else
    [ "$status" = 0 ] || fail "the routed netlist was not proved equal to the RTL (exit $status)"
    echo "equivalence: PASS: the routed netlist equals the RTL"
fi
