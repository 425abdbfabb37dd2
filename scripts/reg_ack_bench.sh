#!/usr/bin/env bash
# ==============================================================
# reg_ack_bench.sh   Register acknowledge runs on one RTL copy
# ==============================================================
# Usage: reg_ack_bench.sh RTL_DIR TB_DIR OUT_DIR expect_pass|expect_fail
# Exits 0 when every run ends as expected, 1 when one does not,
# and 2 on a missing file, a compile error, a crash or a time-out.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
SIM_CMD=${NETLIST_SIM:-$(sed -n 's/^NETLIST_SIM *= *//p' "$root/tools/verify.mk")}
RUN_SECONDS=${RUN_SECONDS:-600}
TESTS=(reg_late_core_read reg_late_core_write reg_core_reset_sweep reg_reg_reset_busy)

usage="usage: reg_ack_bench.sh RTL_DIR TB_DIR OUT_DIR expect_pass|expect_fail"
[ $# -eq 4 ] || { echo "$usage" >&2; exit 2; }
rtl=$1
tb=$2
out=$3
expect=$4

abort() {
  echo "reg_ack_bench: $*" >&2
  exit 2
}

case $expect in
  expect_fail|expect_pass) ;;
  *) abort "$usage" ;;
esac
[ -n "$SIM_CMD" ] || abort "no simulator command in tools/verify.mk"
command -v ${SIM_CMD%% *} > /dev/null || abort "${SIM_CMD%% *} not found"
[ -d "$rtl" ] || abort "no RTL folder $rtl"
grep -q '"reg_reg_reset_busy"' "$tb/opah_grp_tb.sv" 2> /dev/null \
  || abort "$tb/opah_grp_tb.sv is missing or has no register acknowledge runs"
mkdir -p "$out" || abort "cannot write $out"
out=$(cd "$out" && pwd)

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------
cells=${CELL_MODELS:-$out/cells/cells.v}
if [ ! -f "$cells" ]; then
  bash "$root/scripts/sim_cells.sh" "$(dirname "$cells")" > "$out/cells.log" 2>&1 \
    || abort "no cell models: $(tail -1 "$out/cells.log")"
fi

# The RTL files of design.json from RTL_DIR, and any other .sv file
# there, such as the tapeout block's rev_tie.sv
python3 - "$root/design.json" "$rtl" "$tb" > "$out/files.f" <<'EOF' || abort "cannot read design.json"
import glob, json, os, sys
design = json.load(open(sys.argv[1]))
rtl, tb = (os.path.abspath(d) for d in sys.argv[2:4])
listed = [os.path.join(rtl, os.path.relpath(f, "rtl")) for f in design["files"]]
others = sorted(set(glob.glob(os.path.join(rtl, "*.sv"))) - set(listed))
files = [os.path.join(tb, "models", "ICGx1_ASAP7_75t_R.sv")] + others + listed
files += [os.path.join(tb, os.path.relpath(f, "tb")) for f in design["bench"]["files"]]
print("\n".join(files))
EOF
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$root/design.json")

missing=0
while read -r file; do
  [ -f "$file" ] || { echo "reg_ack_bench: missing $file" >&2; missing=1; }
done < "$out/files.f"
[ "$missing" -eq 0 ] || exit 2

# --------------------------------------------------------------
# Compile
# --------------------------------------------------------------
if ! $SIM_CMD --lint-only -v "$cells" -f "$out/files.f" --top "$top" > "$out/compile.log" 2>&1; then
  grep -m 5 -i "error" "$out/compile.log"
  echo "COMPILE ERROR: see $out/compile.log"
  exit 2
fi

# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------
# A run passes with exit 0, BENCH PASS, no error line and its own
# closing note of no port failures. It fails when the bench reports
# the failure at its end. A watchdog end, a time-out or anything else
# is a crash. A trial that misses its setup prints a REG_ACK SETUP
# line, and the run then counts as not as expected on either RTL.
status=0
for test in "${TESTS[@]}"; do
  log=$out/$test.log
  start=$(date +%s%N)
  timeout "$RUN_SECONDS" $SIM_CMD -v "$cells" -f "$out/files.f" --top "$top" --seed 1 +test=$test > "$log" 2>&1
  rc=$?
  seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')

  errors=$(grep -c -E "^ERROR|^CHECK FAIL|Assertion failed" "$log")
  port_errors=$(grep -c "REG_ACK FAIL" "$log")
  setup_misses=$(grep -c "REG_ACK SETUP" "$log")
  ended=$(grep -c -E "^SUMMARY $test:" "$log")
  if grep -q "^ERROR watchdog" "$log"; then
    verdict=CRASH
  elif [ "$rc" -eq 0 ] && [ "$errors" -eq 0 ] && [ "$ended" -eq 1 ] && grep -q "^BENCH PASS" "$log" \
       && grep -q -E "^NOTE +[0-9.]+ ns: $test: (.*, )?0 register-port failures$" "$log"; then
    verdict=PASS
  elif [ "$rc" -le 1 ] && [ "$errors" -gt 0 ] && [ "$ended" -eq 1 ] && grep -q "^BENCH FAIL" "$log"; then
    verdict=FAIL
  else
    verdict=CRASH
  fi
  printf '%-22s %-5s exit %-3s %6s s  %s port failures\n' "$test" "$verdict" "$rc" "$seconds" "$port_errors"

  case $verdict in
    FAIL)  grep -m 1 "REG_ACK FAIL" "$log" | sed 's/^.*REG_ACK FAIL /  first: /'
           sed -n 's/^NOTE *[0-9.]* ns: \(.*failures\{0,1\}, the first at.*\)$/  \1/p' "$log" ;;
    CRASH) [ "$rc" -ne 124 ] || echo "$test: no end within $RUN_SECONDS s"
           tail -5 "$log"
           status=2
           continue ;;
  esac

  # The first port failure must come no later than any other failure
  first_port=$(sed -n 's/^.*REG_ACK FAIL \([0-9.]*\) ns.*$/\1/p' "$log" | head -1)
  first_other=$(grep -v "REG_ACK FAIL" "$log" | grep -E "^ERROR|^CHECK FAIL|Assertion failed" | head -1 \
                | sed -n -e 's/^ERROR \([0-9.]*\) ns:.*$/\1/p' -e 's/^CHECK FAIL \([0-9.]*\)[ a-z]*:.*$/\1/p' -e 't' -e 's/.*/0/p')
  if [ "$setup_misses" -gt 0 ]; then
    echo "$test: a trial missed its setup:"
    grep -m 1 "REG_ACK SETUP" "$log" | sed 's/^.*REG_ACK SETUP /  /'
    [ "$status" -eq 2 ] || status=1
  elif [ "$expect" = expect_fail ] && [ "$verdict" != FAIL ]; then
    echo "$test: passed, but must fail on $rtl"
    [ "$status" -eq 2 ] || status=1
  elif [ "$expect" = expect_fail ] && [ "$port_errors" -eq 0 ]; then
    echo "$test: failed, but on no register-port check"
    [ "$status" -eq 2 ] || status=1
  elif [ "$expect" = expect_fail ] && [ -n "$first_other" ] && \
       awk -v p="$first_port" -v o="$first_other" 'BEGIN { exit !(o + 0 < p + 0) }'; then
    echo "$test: failed first on another check:"
    grep -v "REG_ACK FAIL" "$log" | grep -m 1 -E "^ERROR|^CHECK FAIL|Assertion failed"
    [ "$status" -eq 2 ] || status=1
  elif [ "$expect" = expect_pass ] && [ "$verdict" != PASS ]; then
    echo "$test: failed, but must pass on $rtl"
    [ "$status" -eq 2 ] || status=1
  fi
done

case $status in
  0) echo "reg_ack_bench: all runs ${expect#expect_} as expected on $rtl" ;;
  1) echo "reg_ack_bench: a run did not ${expect#expect_} on $rtl" ;;
  *) echo "reg_ack_bench: a run crashed on $rtl" ;;
esac
exit "$status"
