#!/usr/bin/env bash
# ==============================================================
# cg_equiv.sh   Gated unit proved equal to its ungated release
# ==============================================================
# Usage: tools/cg_equiv.sh UNIT GOLDEN_DESIGN CANDIDATE_DESIGN WORK_DIR
# The designs are design.json files: the golden is the ungated
# release, the candidate the gated RTL. Three proofs, each of which
# must end in exit 0:
#   golden     the golden's unit netlist equals its RTL, from reset
#   gating     the two netlists, register by register, with every
#              reset input held inactive and every clock gate taken
#              as the load enable of its registers
#   candidate  the candidate's unit netlist equals its RTL, from reset
# A fourth, "resets", compares the golden's RTL with the candidate's
# netlist with the resets free after the first, and is reported only.
# Set by the caller:
#   CG_CLOCK   clock inputs (the first clocks the SRAMs)
#   CG_RESETS  reset inputs, active low
#   CG_HELD    inputs held at 0 (scan_en, test_en); a golden that
#              lacks one gains it as an input that nothing reads
#   CG_BOXES   modules kept as black boxes in both (comma list)
#   CG_GOLDEN_X  dont_care where the golden leaves box pins open
#              (its modules lack the held inputs); refused when the
#              golden's findings name any other x, z or undriven net
set -euo pipefail

unit=${1:?usage: cg_equiv.sh UNIT GOLDEN_DESIGN CANDIDATE_DESIGN WORK_DIR}
golden_design=${2:?usage}
candidate_design=${3:?usage}
work=${4:?usage}
clocks=${CG_CLOCK:?CG_CLOCK is not set}
resets=${CG_RESETS:-}
held=${CG_HELD:-}
boxes=${CG_BOXES:--}
root=$(pwd)
lib_dir=$PLATFORM_DIR/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in" "$work/golden_src"
work=$(realpath "$work")

files() {
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
read -r -a golden_files < <(files "$golden_design")
read -r -a candidate_files < <(files "$candidate_design")

# Ports of both; the golden gains the held inputs it lacks
gatesyn ports --top "$unit" -o "$work/golden_ports.json" "${golden_files[@]/#/$root/}" > "$work/ports.log" 2>&1 \
    || { tail -5 "$work/ports.log"; exit 3; }
gatesyn ports --top "$unit" -o "$work/candidate_ports.json" "${candidate_files[@]/#/$root/}" >> "$work/ports.log" 2>&1 \
    || { tail -5 "$work/ports.log"; exit 3; }
unit_file=$(grep -l -E "^module[[:space:]]+$unit([[:space:](#]|$)" "${golden_files[@]}" | head -1 || true)
[ -n "$unit_file" ] || { echo "cg_equiv: no file of the golden holds module $unit"; exit 3; }
golden_unit=$work/golden_src/$(basename "$unit_file")
python3 scripts/cg_golden.py "$unit" "$work/golden_ports.json" "$work/candidate_ports.json" "${held// /,}" \
    "$unit_file" "$golden_unit" || exit 3

golden_sources=()
for file in "${golden_files[@]}"; do
    if [ "$file" = "$unit_file" ]; then golden_sources+=("$golden_unit"); else golden_sources+=("$root/$file"); fi
done
candidate_sources=("${candidate_files[@]/#/$root/}")
box_args=()
if [ "$boxes" != "-" ]; then
    for box in ${boxes//,/ }; do box_args+=(--blackbox "$box"); done
fi
# The references read the cells that the RTL instantiates from their
# Liberty views, the first setting the units
ref_libs=(--lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
mkdir -p "$work/lib"
for kind in SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120; do
    gzip -dc "$lib_dir/asap7sc7p5t_$kind.lib.gz" > "$work/lib/$kind.lib"
    ref_libs+=(--lib "$work/lib/$kind.lib")
done
for lib in $MACRO_LIBS; do ref_libs+=(--lib "$lib"); done

# References and netlists of both
reference() {
    local name=$1; shift
    gatesyn ref --top "$unit" -o "$work/$name.v" --findings "$work/${name}_findings.txt" \
        "${ref_libs[@]}" "${box_args[@]}" \
        "$@" > "$work/$name.log" 2>&1 || { tail -5 "$work/$name.log"; exit 3; }
}
netlist() {
    local name=$1; shift
    LIB_DIR=$lib_dir CG_SYNTH_THREADS=${EQ_THREADS:-4} gatesyn tools/cg_unit_synth.tcl "$unit" "$work/$name" "$boxes" \
        "$@" > "$work/$name.log" 2>&1 || { tail -5 "$work/$name.log"; exit 3; }
    grep -E "FLOW-040" "$work/$name.log" | sed "s/^/$name netlist: /" || true
}
reference golden_ref "${golden_sources[@]}"
if [ "${CG_GOLDEN_X:-free}" != free ] && grep -E "^(x|z|undriven) " "$work/golden_ref_findings.txt"; then
    echo "cg_equiv: the golden has x, z or undriven nets of its own, so golden_x stays free"; exit 3
fi
reference candidate_ref "${candidate_sources[@]}"
netlist golden_net "${golden_sources[@]}"
netlist candidate_net "${candidate_sources[@]}"

# SRAM clock pins checked and opened
clock=${clocks%% *}
test_enable=${held%% *}
python3 scripts/macro_clock_gates.py plain "$clock" "$work/golden_ref.v" "$work/in/golden_ref.v" || exit 1
python3 scripts/macro_clock_gates.py plain "$clock" "$work/golden_net/$unit.v" "$work/in/golden_net.v" || exit 1
python3 scripts/macro_clock_gates.py gated "$clock" "$test_enable" "$work/candidate_ref.v" "$work/in/candidate_ref.v" \
    > /dev/null || exit 1
python3 scripts/macro_clock_gates.py gated "$clock" "$test_enable" "$work/candidate_net/$unit.v" \
    "$work/in/candidate_net.v" || exit 1
python3 scripts/macro_clock_gates.py stages "$work/golden_net/stages" "$work/in/golden_stages"
python3 scripts/macro_clock_gates.py stages "$work/candidate_net/stages" "$work/in/candidate_stages"
cp "$work/golden_ref.v.boxes" "$work/in/golden_ref.v.boxes"
cp "$work/candidate_ref.v.boxes" "$work/in/candidate_ref.v.boxes"

lib_list=
for lib in "$lib_dir"/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* $MACRO_LIBS; do
    name=$(basename "$lib" .gz)
    case $lib in *.gz) gzip -dc "$lib" > "$work/in/$name" ;; *) cp "$lib" "$work/in/$name" ;; esac
    lib_list="$lib_list'in/$name', "
done
map() {
    local value=$1 list=$2 out=
    for name in $list; do out="$out$name: $value, "; done
    echo "{${out%, }}"
}
control=on
[ "$(wc -w <<< "$clocks")" -gt 1 ] && control=off

# One job: NAME GOLDEN CANDIDATE KIND [HINTS]
job() {
    local name=$1 golden=$2 candidate=$3 kind=$4 hints=${5:-}
    {
        echo "input_paths:"
        echo "  - ['in/$golden.v', 'in/${golden%%_*}_ref.v.boxes']"
        echo "  - ['in/$candidate.v', 'in/${candidate%%_*}_ref.v.boxes']"
        echo "verilog_design1_top: '$unit'"
        echo "verilog_design2_top: '$unit'"
        echo "liberty_files: [${lib_list%, }]"
        if [ "$kind" = paired ]; then
            echo "mode: strict"
            echo "golden_x: ${CG_GOLDEN_X:-free}"
            echo "constants: $(map 0 "$held" | sed 's/}$//')$([ -n "$resets" ] && [ -n "$held" ] && echo ', ')$(map 1 "$resets" | sed 's/^{//')"
        else
            echo "mode: replace"
            echo "golden_x: ${CG_GOLDEN_X:-free}"
            echo "coarse_cells: true"
            echo "constants: $(map 0 "$held")"
            if [ -n "$resets" ]; then
                echo "reset: $(map 0 "$resets")"
                echo "reset_cycles: 4"
            fi
            echo "unset_registers: chosen_after_reset"
        fi
        echo "clock: [${clocks// /, }]"
        echo "control_rule: $control"
        echo "clock_gates: as_enables"
        [ -n "$hints" ] && echo "hints: ['in/$hints']"
        echo "threads: ${EQ_THREADS:-4}"
        echo "budget_wall_s: ${EQ_WALL_S:-1800}"
        echo "report_json: $name.json"
        echo "log_file: $name.log"
    } > "$work/$name.yaml"
    local status=0
    (cd "$work" && eqcheck --config "$name.yaml" > "$name.run.log" 2>&1) || status=$?
    local verdict
    verdict=$(grep -m1 "Verdict:" "$work/$name.run.log" | sed 's/^.*Verdict: //' | cut -c1-160 || true)
    printf '%s %s: exit %s, %s\n' "$unit" "$name" "$status" "${verdict:-no verdict}"
    return $status
}

final=0
job golden golden_ref golden_net full golden_stages || final=$?
if [ $final -eq 0 ]; then job gating golden_net candidate_net paired || final=$?; fi
if [ $final -eq 0 ]; then job candidate candidate_ref candidate_net full candidate_stages || final=$?; fi
EQ_WALL_S=${CG_RESETS_WALL_S:-900} job resets golden_ref candidate_net full candidate_stages || true

case $final in
    0) echo "cg_equiv: $unit: equivalent" ;;
    1) echo "cg_equiv: $unit: NOT equivalent"; exit 1 ;;
    2) echo "cg_equiv: $unit: no answer, which is a failure"; exit 2 ;;
    *) echo "cg_equiv: $unit: could not run (exit $final)"; exit 3 ;;
esac
