#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_scan_shift.sh : scan shift simulation through every chain
# -----------------------------------------------------------------------------
# Usage: scripts/check_scan_shift.sh [final|place|NETLIST.v]
# VERIF_DIR moves the work folder from build/verif.

check=check_scan_shift
bench=tests/cases/vma_scan_shift_tb.sv
source "$(dirname "$0")/icarus_common.sh"
work=$verif_dir/scan_shift

target=${1:-}
if [ -z "$target" ]; then
  if [ -f "$build_dir/6_final.v" ]; then
    target=final
  else
    target=place
  fi
fi

mkdir -p "$work"
start=$SECONDS

# ---------------------------------------------------------------- netlist
case "$target" in
  final)
    netlist=$build_dir/6_final.v
    ;;
  place)
    # The placed database, which only the release layout has, holds no
    # netlist of its own, so one is written here.
    command -v openroad >/dev/null || { echo "check_scan_shift: missing tool openroad"; exit 1; }
    [ -f "$base_dir/5_place.odb" ] || { echo "check_scan_shift: FAIL (no $base_dir/5_place.odb)"; exit 1; }
    netlist=$work/5_place.v
    printf '%s\n' "read_db $base_dir/5_place.odb" "write_verilog $netlist" > "$work/write_place.tcl"
    if ! openroad -exit -no_init -threads 1 "$work/write_place.tcl" > "$work/write_place.log" 2>&1; then
      echo "check_scan_shift: FAIL (netlist from 5_place.odb, see $work/write_place.log)"
      exit 1
    fi
    ;;
  *.v)
    netlist=$target
    ;;
  *)
    echo "check_scan_shift: unknown target $target"
    exit 1
    ;;
esac
if [ ! -f "$netlist" ]; then
  echo "check_scan_shift: FAIL (no netlist $netlist)"
  exit 1
fi
echo "check_scan_shift: netlist $netlist"

# ---------------------------------------------------------------- chains
# The routed netlist is also held to the chain order that the release
# layout's scan stage reports, since the fix stitches no chain.
report=()
chain_report=$base_dir/reports/5_1_scan_chains.txt
if [ "$target" = final ]; then
  if [ -f "$chain_report" ]; then
    report=(--report "$chain_report")
  else
    echo "check_scan_shift: no $chain_report, lengths from the trace alone"
  fi
fi

traced=0
python3 "$root/scripts/scan_chains.py" "$netlist" "$cells_dir/sg13g2_stdcell.v" \
  --plusargs "$work/plusargs" "${report[@]}" | tee "$work/chains.txt"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
  traced=1
elif [ ! -s "$work/plusargs" ]; then
  echo "check_scan_shift: FAIL (the chain trace did not run)"
  exit 1
fi

# ---------------------------------------------------------------- models
delayed_cell_models "$work"

# ---------------------------------------------------------------- shift
iverilog -g2012 -DFUNCTIONAL -I "$root" -s vma_scan_shift_tb -o "$work/sim.vvp" "$bench" \
  "${cell_models[@]}" "${sram_models[@]}" "$netlist" > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -20
  echo "check_scan_shift: FAIL (compile, see $work/compile.log)"
  exit 1
fi

timeout 1200 vvp -n "$work/sim.vvp" $(cat "$work/plusargs") > "$work/sim.log" 2>&1
status=$?
grep '^SCAN' "$work/sim.log" | head -40
verdict=$(grep '^SCAN' "$work/sim.log" | tail -n 1)

if [ $status -eq 0 ] && [ "$verdict" = "SCAN PASS" ] && [ $traced -eq 1 ]; then
  echo "check_scan_shift: PASS ($((SECONDS - start)) s)"
  exit 0
fi
echo "check_scan_shift: FAIL ($((SECONDS - start)) s, see $work)"
exit 1
