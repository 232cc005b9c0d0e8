#!/usr/bin/env bash
# usage: tools/equiv.sh FLOW_BUILD WORK [bad]
# EQUIV_STAGE=synth takes the synthesized netlist, any other stage its
# database. With "bad", one AND2 of that netlist becomes an OR2, and the run
# passes only if the check finds the two designs different.
set -euo pipefail

flow_build=$1
work=$2
variant=${3:-proof}
stage=${EQUIV_STAGE:-final}
job=$stage
[ "$variant" = bad ] && job=$stage.bad
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-900}
sdc=${EQUIV_SDC:?}
platform=${PLATFORM_DIR:?}
top=tdmap
start=$(date +%s)

fail() {
    echo "equivalence: FAIL: $*" >&2
    exit 1
}

# The check refuses paths through symbolic links, and build/ is often one.
flow_build=$(realpath -e "$flow_build") || fail "no flow build folder $1"
if [ "$stage" = synth ]; then
    source_file=$flow_build/synth/$top.v
else
    source_file=$flow_build/$stage/$top.odb
fi
test -f "$source_file" || fail "missing $source_file"
mkdir -p "$work"
work=$(realpath -e "$work")
case $work/ in
    "$(dirname "$source_file")"/*|"$flow_build/synth"/*) fail "work folder $work lies among the flow's own files" ;;
esac

# snapshot
# The input is copied first, because the flow may rewrite it while the check runs.
rm -rf "$work/inputs" "$work"/*.json "$work"/*.log "$work"/*.out "$work"/*.yaml
mkdir -p "$work/inputs"
snapshot=$work/inputs/$stage.${source_file##*.}
cp "$source_file" "$snapshot"
sha256sum "$snapshot" > "$work/inputs/source.sha256"

# The chain ends leave through an AND with test_mode, where the RTL ties
# scan_out to 0, so neither compared netlist has scan outputs.
drop_scan_out() {
    awk 'FNR == NR { if ($0 ~ /^  wire \[15:0\] scan_out;/) declared = 1; next }
        /^module tdmap\(/, /\);/ { sub(/ scan_out,/, "") }
        /^  output \[15:0\] scan_out;/ { if (declared) next; sub(/output/, "wire") }
        { print }' "$1" "$1" > "$2"
    if grep -q 'output .*scan_out' "$2"; then
        fail "scan_out is still a port of $2"
    fi
}

# netlist under test
if [ "$stage" = synth ]; then
    drop_scan_out "$snapshot" "$work/inputs/$top.v"
else
    EQUIV_DB=$snapshot EQUIV_NETLIST=$work/$top.$stage.v EQUIV_COMPARED=$work/inputs/$top.v \
        ${LAYOUT_TOOL:-laypnr} -exit -no_splash -threads "$threads" -log "$work/netlist.log" \
        tools/equiv_netlist.tcl > /dev/null || { tail -20 "$work/netlist.log"; fail "no netlist from $source_file"; }
    rm -f "$snapshot"
fi
test -s "$work/inputs/$top.v" || fail "empty netlist"
candidate=inputs/$top.v

if [ "$variant" = bad ]; then
    candidate=inputs/$top.bad.v
    awk '!done && /^ +AND2x2_ASAP7_75t_/ && !/scan_out_gate/ { sub(/AND2x2/, "OR2x2"); done = 1 } { print }' \
        "$work/inputs/$top.v" > "$work/$candidate"
    changed=$(diff "$work/inputs/$top.v" "$work/$candidate" | grep -c '^>' || true)
    [ "$changed" = 1 ] || fail "the bad netlist differs in $changed lines, not 1"
    { diff "$work/inputs/$top.v" "$work/$candidate" || true; } | sed -n 's/^> //p' | sed 's/^/equivalence: changed /'
fi

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# netlist without clock gates
# Synthesis runs again on the same RTL with clock gating off. Its registers
# keep the names and count of the gated netlist, so the second proof pairs
# them one to one.
mkdir -p "$work/inputs/ungated/stages"
SYNTH_CLOCK_GATING=0 SYNTH_THREADS=$threads SYNTH_TOP=$top ${SYNTH_TOOL:-gatesyn} tools/synth.tcl \
    "$work/inputs/ungated" "$sdc" "${rtl[@]}" > "$work/ungated.log" 2>&1 \
    || { tail -20 "$work/ungated.log"; fail "no netlist without clock gates"; }
if grep -q 'clockgate\$' "$work/inputs/ungated/$top.v"; then
    fail "the netlist without clock gates has inferred gates"
fi
drop_scan_out "$work/inputs/ungated/$top.v" "$work/inputs/ungated.v"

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
library_list=$(printf "'%s', " "${libraries[@]}")

# reference from the RTL, without the scan outputs
${SYNTH_TOOL:-gatesyn} ref --top $top "${library_options[@]}" --remove-port scan_out \
    --findings "$work/inputs/findings.txt" --threads "$threads" -o "$work/inputs/ref.v" "${rtl[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; fail "no reference"; }
if grep -q '^stop' "$work/inputs/findings.txt"; then
    grep '^stop' "$work/inputs/findings.txt"
    fail "the reference was refused"
fi

# RTL against the netlist without clock gates
# The reset holds test_mode at 0 as well, so that every clock comes from its
# functional pin while the synchronizers clear. It is free afterwards.
cat > "$work/rtl.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/ungated.v', 'inputs/ref.v.boxes']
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
hints: ['inputs/ungated/stages']
threads: $threads
report_json: rtl.json
log_file: rtl.log
EOF

# netlist without clock gates against the netlist under test
# Registers are paired by name and compared from any state, which is
# stricter than the first proof and needs no reset.
cat > "$work/$job.yaml" <<EOF
input_paths:
  - ['inputs/ungated.v']
  - ['$candidate']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${library_list%, }]
registers: paired
coarse_cells: true
golden_x: free
clock: [core_clk, cfg_clk, scan_clk]
constants: {scan_en: 0}
control_rule: off
clock_gates: as_enables
threads: $threads
report_json: $job.json
log_file: $job.log
EOF

# proofs
# Both share the wall budget, and each gets what the steps before left.
cd "$work"
prove() {
    local job=$1 left status begin
    left=$((wall - ($(date +%s) - start)))
    [ "$left" -gt 30 ] || fail "no time left for $job within $wall s"
    echo "budget_wall_s: $left" >> "$job.yaml"
    begin=$(date +%s)
    set +e
    timeout $((left + 300)) ${EQUIV_TOOL:-eqcheck} --config "$job.yaml" > "$job.out" 2>&1
    status=$?
    set -e
    grep -E 'Verdict|diagnosis' "$job.out" | sed 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' || true
    echo "equivalence: $job, exit $status after $(( $(date +%s) - begin )) s"
    return $status
}

status=0
prove rtl || status=$?
[ "$status" = 0 ] || fail "the netlist without clock gates was not proved equal to the RTL (exit $status)"

status=0
prove "$job" || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$variant" = bad ]; then
    [ "$status" = 1 ] || fail "the changed $stage netlist was not found different (exit $status)"
    echo "equivalence: PASS: the changed $stage netlist was found different, $seconds s in all"
else
    [ "$status" = 0 ] || fail "the $stage netlist was not proved equal to the RTL (exit $status)"
    echo "equivalence: PASS: the $stage netlist equals the RTL, $seconds s in all"
fi
