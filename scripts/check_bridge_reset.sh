#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_bridge_reset.sh : register bridge reset sweep in Icarus Verilog
# -----------------------------------------------------------------------------
# Usage: scripts/check_bridge_reset.sh [good|bad]
# good runs the release 1.3.1 bridge, which must pass. bad runs the release
# 1.3 bridge, which must fail on a wrong access and on a held request that
# changes outside a launch. VERIF_DIR moves the work
# folder from build/verif.

check=check_bridge_reset
bench=tests/cases/vma_bridge_reset_tb.sv
source "$(dirname "$0")/icarus_common.sh"
work=$verif_dir/bridge_reset

target=${1:-good}
case "$target" in
  good) bridge=rtl_1_3_1/vma_reg_bridge.sv ;;
  bad)  bridge=rtl/vma_reg_bridge.sv ;;
  *)    echo "check_bridge_reset: unknown target $target"; exit 1 ;;
esac
if [ ! -f "$bridge" ]; then
  echo "check_bridge_reset: $target FAIL (no $bridge)"
  exit 1
fi

dir=$work/$target
mkdir -p "$dir"
start=$SECONDS

# ---------------------------------------------------------------- compile
# The clock gates run on the kit's own latch model.
iverilog -g2012 -gsupported-assertions -s vma_bridge_reset_tb -o "$dir/sim.vvp" \
  "$bench" "$cells_dir/sg13g2_udp.v" "$cells_dir/sg13g2_stdcell.v" \
  "$bridge" rtl/vma_sync.sv rtl/vma_clock_gate.sv > "$dir/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v -e 'sorry: ifnone' -e 'sorry: constant selects' "$dir/compile.log" | head -20
  echo "CHECK bridge_reset_failed_points - 0 FAIL"
  echo "check_bridge_reset: $target FAIL (compile, see $dir/compile.log)"
  exit 1
fi

# ---------------------------------------------------------------- run
timeout 600 vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
status=$?
grep '^bridge_reset' "$dir/sim.log" | sed 's/^/    /'
grep -m 3 'WRONG' "$dir/sim.log" | sed 's/^/    /'
verdict=$(grep -E '^bridge_reset: (PASS|FAIL)' "$dir/sim.log" | tail -n 1)
seconds=$((SECONDS - start))

# A crash, a time-out or a missing verdict is never read as the bench's own.
failed=-
if [ $status -eq 0 ]; then
  case "$verdict" in
    "bridge_reset: PASS")
      failed=0 ;;
    "bridge_reset: FAIL "*" points")
      failed=$(echo "$verdict" | awk '{ print $3 }') ;;
  esac
fi

# ---------------------------------------------------------------- verdict
if [ "$target" = good ]; then
  if [ "$failed" = 0 ]; then
    echo "CHECK bridge_reset_failed_points 0 0 PASS"
    echo "check_bridge_reset: good PASS ($seconds s)"
    exit 0
  fi
  echo "CHECK bridge_reset_failed_points $failed 0 FAIL"
  echo "check_bridge_reset: good FAIL ($seconds s, see $dir/sim.log)"
  exit 1
fi

echo "CHECK bridge_reset_failed_points $failed 0 $([ "$failed" = 0 ] && echo PASS || echo FAIL)"
if [ "$failed" = 0 ]; then
  echo "check_bridge_reset: passed the release 1.3 bridge ($seconds s)"
  exit 1
fi
if [ "$failed" = - ]; then
  echo "check_bridge_reset: the release 1.3 bridge gave no verdict (exit $status, see $dir/sim.log)"
  exit 1
fi
if ! grep -q '^apb_reset .*WRONG \[core access' "$dir/sim.log"; then
  echo "check_bridge_reset: the release 1.3 bridge failed, but not on a wrong access, see $dir/sim.log"
  exit 1
fi
if ! grep -q '^apb_reset .*UNSTABLE \[held request changed outside a launch' "$dir/sim.log"; then
  echo "check_bridge_reset: the release 1.3 bridge failed, but its held request was not seen to change, see $dir/sim.log"
  exit 1
fi
echo "check_bridge_reset failed on the release 1.3 bridge, as it must"
exit 0
