#!/usr/bin/env bash
# ==============================================================
# sim_cells.sh   Cell models for netlist simulation, from Liberty
# ==============================================================
# Usage: sim_cells.sh OUT_DIR
# Writes OUT_DIR/cells.v with a functional model of every ASAP7
# cell of the three flavours in use, read from the slow Liberty.
# Clock gates take their function from the model in tb/models.
set -euo pipefail

out=${1:?usage: sim_cells.sh OUT_DIR}
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"

libs=()
for lib in "$lib_dir"/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*; do
    name=$(basename "$lib" .gz)
    case $lib in
        *.gz) gzip -dc "$lib" > "$out/lib/$name" ;;
        *)    cp "$lib" "$out/lib/$name" ;;
    esac
    libs+=("$out/lib/$name")
done

yosys -q -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $out/cells.v"
# Physical-only cells, fill and decap, have no Liberty entry
for flavor in R L SL; do
  for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    printf 'module %s_ASAP7_75t_%s;\nendmodule\n' "$cell" "$flavor" >> "$out/cells.v"
  done
done

# Clock gates have no function in Liberty. The sizes that the layout
# may choose take the function of the model in tb/models, since every
# size has the same state table.
model=$(dirname "$0")/../tb/models/ICGx1_ASAP7_75t_R.sv
test -f "$model" || { echo "sim_cells: no clock gate model $model" >&2; exit 1; }
for cell in $(grep -ho 'cell (ICG[^)]*)' "${libs[@]}" | sed 's/cell (\(.*\))/\1/' | sort -u); do
    [ "$cell" = ICGx1_ASAP7_75t_R ] && continue
    sed "s/ICGx1_ASAP7_75t_R/$cell/" "$model" >> "$out/cells.v"
done

count=$(grep -c '^module' "$out/cells.v")
if [ "$count" -lt 500 ]; then
    echo "sim_cells: only $count cell models written" >&2
    exit 1
fi
echo "sim_cells: $count cell models in $out/cells.v"
