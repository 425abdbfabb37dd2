#!/usr/bin/env bash
# ==============================================================
# eqcheck.sh   Equivalence of a flow netlist with the RTL
# ==============================================================
# Usage: tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR
# STAGES_DIR is the synthesis stage folder, read as hints.
# Writes the RTL reference, takes scan_out off it and off a copy of
# the netlist, and proves the two equal with scan_en held at 0.
# eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the real WORK_DIR with its inputs in WORK_DIR/in.
set -euo pipefail

netlist=${1:?usage: eqcheck.sh NETLIST STAGES_DIR WORK_DIR}
stages=${2:?usage: eqcheck.sh NETLIST STAGES_DIR WORK_DIR}
work=${3:?usage: eqcheck.sh NETLIST STAGES_DIR WORK_DIR}
root=$(pwd)
mkdir -p "$work/in"
work=$(realpath "$work")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# The RTL is the one that EQ_DESIGN (design.json unless set) lists
design=${EQ_DESIGN:-design.json}
read -r -a rtl < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
macro_libs=()
lib_args=(--lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for kind in SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120; do
    gzip -dc "$lib_dir/asap7sc7p5t_$kind.lib.gz" > "$work/in/rtl_$kind.lib"
    lib_args+=(--lib "$work/in/rtl_$kind.lib")
done
for macro in fakeram_256x64 fakeram7_256x34 fakeram7_128x64; do
    macro_libs+=("$lib_dir/$macro.lib")
    lib_args+=(--lib "$lib_dir/$macro.lib")
done

# Cell libraries, unpacked once
cell_libs=()
for lib in "$lib_dir"/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*; do
    name=$(basename "$lib" .gz)
    [ -f "$work/in/$name" ] || { case $lib in *.gz) gzip -dc "$lib" > "$work/in/$name" ;; *) cp "$lib" "$work/in/$name" ;; esac; }
    cell_libs+=("in/$name")
done

gatesyn ref --top opah_grp -o "$work/in/ref.v" --findings "$work/in/ref_findings.txt" \
    --remove-port scan_out "${lib_args[@]}" "${rtl[@]/#/$root/}" > "$work/ref.log" 2>&1 \
    || { tail -5 "$work/ref.log"; exit 1; }
# Tap cells have no pins and no Liberty entry
grep -v '^ *TAPCELL_ASAP7_75t_[A-Z]* [^ ]* ();$' "$netlist" > "$work/in/net_cells.v"
python3 scripts/drop_port.py "$work/in/net_cells.v" "$work/in/net.v" scan_out > /dev/null
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

lib_list=$(printf "'%s', " "${cell_libs[@]}" "${macro_libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'opah_grp'
verilog_design2_top: 'opah_grp'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_tx, clk_reg]
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_core_n: 0, rst_tx_n: 0, rst_reg_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
control_rule: off
hints: ['in/stages']
threads: ${EQ_THREADS:-8}
budget_wall_s: ${EQ_WALL_S:-1800}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
    0) echo "eqcheck: equivalent" ;;
    1) echo "eqcheck: NOT equivalent"; exit 1 ;;
    2) echo "eqcheck: no answer, which is a failure"; exit 1 ;;
    *) echo "eqcheck: could not run (exit $status)"; exit 1 ;;
esac
