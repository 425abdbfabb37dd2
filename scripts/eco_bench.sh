#!/usr/bin/env bash
# ==============================================================
# eco_bench.sh   Register-port power-up runs on RTL or netlist
# ==============================================================
# Usage: eco_bench.sh RTL_DIR TB_DIR OUT_DIR expect_fail|expect_pass [fourstate|verilator]
#        eco_bench.sh --netlist NETLIST TB_DIR OUT_DIR expect_fail|expect_pass
# POWERUP_TESTS names the runs (default powerup_late powerup_early).
# Exits 0 when every run ends as expected, 1 when a run does not,
# and 2 on a missing file, a compile error or a crash.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
SIM_CMD=${NETLIST_SIM:-$(sed -n 's/^NETLIST_SIM *= *//p' "$root/tools/verify.mk")}
VERILATOR_CMD=${VERILATOR_CMD:-verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique}
RUN_SECONDS=${RUN_SECONDS:-600}
read -r -a TESTS <<< "${POWERUP_TESTS:-powerup_late powerup_early}"

usage="usage: eco_bench.sh RTL_DIR TB_DIR OUT_DIR expect_fail|expect_pass [fourstate|verilator]
       eco_bench.sh --netlist NETLIST TB_DIR OUT_DIR expect_fail|expect_pass"
if [ "${1:-}" = --netlist ]; then
  netlist=${2:?$usage}
  shift 2
  [ $# -le 3 ] || { echo "$usage" >&2; exit 2; }
  engine=netlist
else
  rtl=${1:?$usage}
  shift
  engine=${4:-fourstate}
fi
tb=${1:?$usage}
out=${2:?$usage}
expect=${3:?$usage}

abort() {
  echo "eco_bench: $*" >&2
  exit 2
}

case $expect in
  expect_fail|expect_pass) ;;
  *) abort "$usage" ;;
esac
case $engine in
  fourstate|verilator|netlist) ;;
  *) abort "$usage" ;;
esac
[ ${#TESTS[@]} -gt 0 ] || abort "POWERUP_TESTS names no run"
if [ "$engine" = verilator ]; then
  command -v ${VERILATOR_CMD%% *} > /dev/null || abort "${VERILATOR_CMD%% *} not found"
else
  [ -n "$SIM_CMD" ] || abort "no simulator command in tools/verify.mk"
  command -v ${SIM_CMD%% *} > /dev/null || abort "${SIM_CMD%% *} not found"
fi
mkdir -p "$out" || abort "cannot write $out"
out=$(cd "$out" && pwd)

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------
cells=${CELL_MODELS:-$root/build/sim/cells.v}
if [ ! -f "$cells" ]; then
  bash "$root/scripts/sim_cells.sh" "$out/cells" > "$out/cells.log" 2>&1 \
    || abort "no cell models: $(tail -1 "$out/cells.log")"
  cells=$out/cells/cells.v
fi

# The netlist takes the place of the RTL files
defines=()
if [ "$engine" = netlist ]; then
  design=$netlist
  defines=(+define+GATE_SIM)
else
  design=$rtl
fi
python3 - "$root/design.json" "$engine" "$design" "$tb" > "$out/files.f" <<'EOF' || abort "cannot read design.json"
import json, os, sys
design = json.load(open(sys.argv[1]))
engine = sys.argv[2]
source, tb = (os.path.abspath(d) for d in sys.argv[3:5])
files = [os.path.join(tb, "models", "ICGx1_ASAP7_75t_R.sv")]
if engine == "netlist":
    files.append(source)
else:
    files += [os.path.join(source, os.path.relpath(f, "rtl")) for f in design["files"]]
files += [os.path.join(tb, os.path.relpath(f, "tb")) for f in design["bench"]["files"]]
print("\n".join(files))
EOF

missing=0
while read -r file; do
  [ -f "$file" ] || { echo "eco_bench: missing $file" >&2; missing=1; }
done < "$out/files.f"
[ "$missing" -eq 0 ] || exit 2

# --------------------------------------------------------------
# Compile
# --------------------------------------------------------------
if [ "$engine" = verilator ]; then
  rm -rf "$out/obj"
  if ! $VERILATOR_CMD --cc --main --exe --prefix Vbench --top-module opah_grp_tb -o bench --Mdir "$out/obj" \
         -v "$cells" -f "$out/files.f" > "$out/compile.log" 2>&1 \
     || ! make -s -C "$out/obj" -f Vbench.mk -j 8 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/compile.log" 2>&1; then
    grep -m 5 "%Error" "$out/compile.log"
    echo "COMPILE ERROR ($engine): see $out/compile.log"
    exit 2
  fi
else
  if ! $SIM_CMD --lint-only "${defines[@]}" -v "$cells" -f "$out/files.f" --top opah_grp_tb \
         > "$out/compile.log" 2>&1; then
    grep -m 5 -i "error" "$out/compile.log"
    echo "COMPILE ERROR ($engine): see $out/compile.log"
    exit 2
  fi
fi

# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------
# A run passes with exit 0 and BENCH PASS and no error line. It fails
# when the bench itself reports the failure. Anything else is a crash.
status=0
for test in "${TESTS[@]}"; do
  log=$out/$test.log
  start=$(date +%s%N)
  if [ "$engine" = verilator ]; then
    timeout "$RUN_SECONDS" "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=0.9433 ${PLUSARGS:-} \
      > "$log" 2>&1
  else
    timeout "$RUN_SECONDS" $SIM_CMD "${defines[@]}" -v "$cells" -f "$out/files.f" --top opah_grp_tb --seed 1 \
      +test=$test ${PLUSARGS:-} > "$log" 2>&1
  fi
  rc=$?
  seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { printf "%.2f", ns / 1e9 }')

  errors=$(grep -c -E "^ERROR |^CHECK FAIL|Assertion failed|^ERROR: " "$log")
  if [ "$rc" -eq 0 ] && [ "$errors" -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    verdict=PASS
  elif [ "$rc" -le 1 ] && [ "$errors" -gt 0 ] && grep -q -E "^BENCH FAIL|power-up checks failed" "$log"; then
    verdict=FAIL
  else
    verdict=CRASH
  fi
  printf '%-18s %-9s %-5s exit %-3s %6s s\n' "$test" "$engine" "$verdict" "$rc" "$seconds"
  setup_errors=$(grep -c -E "never met a core|never held reg_req|still low at clk_reg edge 1" "$log")
  phantom_reads=$(grep -c -E "^ERROR [0-9.]+ ns: $test: enable word .* reads" "$log")

  case $verdict in
    FAIL)  grep -m 1 -E "^ERROR [0-9]|^CHECK FAIL" "$log"
           grep -m 1 -E "power-up checks failed" "$log" ;;
    CRASH) [ "$rc" -ne 124 ] || echo "$test: no end within $RUN_SECONDS s"
           tail -5 "$log"
           status=2
           continue ;;
  esac

  if [ "$expect" = expect_fail ] && [ "$verdict" != FAIL ]; then
    echo "$test: passed, but must fail on $design"
    [ "$status" -eq 2 ] || status=1
  elif [ "$expect" = expect_fail ] && { [ "$setup_errors" -gt 0 ] || [ "$phantom_reads" -eq 0 ]; }; then
    # Only a read-back of the phantom write, after the hazard was set up, shows it
    echo "$test: failed, but not by reading back a phantom write"
    [ "$status" -eq 2 ] || status=1
  elif [ "$expect" = expect_pass ] && [ "$verdict" != PASS ]; then
    echo "$test: failed, but must pass on $design"
    [ "$status" -eq 2 ] || status=1
  fi
done

case $status in
  0) echo "eco_bench: every run ${expect#expect_}ed as expected ($engine: ${TESTS[*]})" ;;
  1) echo "eco_bench: a run did not ${expect#expect_} ($engine)" ;;
  *) echo "eco_bench: a run crashed ($engine)" ;;
esac
exit "$status"
