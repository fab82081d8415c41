#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench.sh : build the vma testbenches with Verilator and run them
# -----------------------------------------------------------------------------
# Usage: scripts/run_bench.sh [LANES=4|8] [PAIR=1] [run ...]
# A run is a test name (workload, forward, ...) or "resets:SEED". With no run
# named, every plusargs entry of the bench in designs/vma.json (vma_pair.json
# with PAIR=1) is run. The script fails when any run fails. BENCH_DIR moves
# the work folder from build/tb, and BENCH_RTL takes the rtl/ files from
# another folder (a patched copy).

set -u
cd "$(dirname "$0")/.."
root=$(pwd)

lanes=8
pair=0
runs=()
for arg in "$@"; do
  case "$arg" in
    LANES=*) lanes=${arg#LANES=} ;;
    PAIR=*)  pair=${arg#PAIR=} ;;
    *)       runs+=("$arg") ;;
  esac
done

if ! command -v jq > /dev/null; then
  echo "run_bench: jq is not installed" >&2
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "run_bench: PDK_ROOT is not set" >&2
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for f in "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  if [ ! -f "$f" ]; then
    echo "run_bench: missing $f" >&2
    exit 1
  fi
done

# ------------------------------------------------------------------ sources
if [ "$pair" = "1" ]; then
  design=designs/vma_pair.json
else
  design=designs/vma.json
fi
if [ ! -f "$design" ]; then
  echo "run_bench: $design does not exist" >&2
  exit 1
fi

# named runs, else the bench's own list
top=$(jq -r '.bench.top' "$design")
period=$(jq -r '.clocks[0].period_ns' "$design")
mapfile -t rtl < <(jq -r '.files[]' "$design")
mapfile -t include_dirs < <(jq -r '.inc[]' "$design")
if [ -n "${BENCH_RTL:-}" ]; then
  rtl=("${rtl[@]/#rtl\//$BENCH_RTL/}")
  include_dirs=("${include_dirs[@]/#rtl/$BENCH_RTL}")
  for f in "${rtl[@]}"; do
    if [ ! -f "$f" ]; then
      echo "run_bench: missing $f" >&2
      exit 1
    fi
  done
fi
mapfile -t bench < <(jq -r '.bench.files[]' "$design")
plusargs=()
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t plusargs < <(jq -r '.bench.plusargs[]' "$design")
else
  for run in "${runs[@]}"; do
    if [ "$run" != "${run%%:*}" ]; then
      plusargs+=("+test=${run%%:*} +seed=${run#*:}")
    else
      plusargs+=("+test=$run")
    fi
  done
fi
if [ -z "$top" ] || [ "$top" = null ] || [ "$period" = null ] || [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ] || \
   [ ${#plusargs[@]} -eq 0 ]; then
  echo "run_bench: $design has no bench top, sources or runs" >&2
  exit 1
fi

work=${BENCH_DIR:-$root/build/tb}/$top-lanes$lanes
mkdir -p "$work"

# ------------------------------------------------------------------ build
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" -Mdir "$work/obj" \
  -DFUNCTIONAL +define+VMA_LANES="$lanes" "${include_dirs[@]/#/-I}" \
  "${bench[@]}" tb/sg13g2_slgcp_1.sv tb/sg13g2_or2_1.sv \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "${rtl[@]}" > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E "%Error" "$work/build.log" | head -40
  echo "run_bench: build failed, see $work/build.log" >&2
  exit 1
fi

# ------------------------------------------------------------------ runs
failed=0
total_start=$(date +%s.%N)
for entry in "${plusargs[@]}"; do
  read -r -a args <<< "$entry"
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  args+=("+period_ns=$period")
  log=$work/$name.log
  start=$(date +%s.%N)
  timeout 120 "$work/obj/V$top" "${args[@]}" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -qE "BENCH FAIL|%Error|Assertion failed|\\\$error" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-28s %s %6.2f s\n' "$name" "$verdict" "$seconds"
  grep -E "^FIGURE" "$log" | sed 's/^/    /'
  if [ "$verdict" = FAIL ]; then
    grep -E "BENCH FAIL|%Error|Assertion" "$log" | head -8 | sed 's/^/    /'
  fi
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
