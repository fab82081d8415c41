#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : continuous-integration checks of manila-vma
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
skipped=0
failures=()

# Each step runs to the end, so one report lists every failure.
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Sign-off verdicts are read from the last line, since OPEN and PARTIAL exit 0.
# The released levels must pass every check that a step runs, so OPEN, which
# a row of the pending list gives, fails the step.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  grep -Eq '^SIGNOFF (PASS|PARTIAL)' <(tail -n 1 "$log")
}

# ---------------------------------------------------------------- tools
for tool in signoff verilator yosys openroad sby iverilog klayout make python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
[ -d "${PDK_ROOT:-/nonexistent}/ihp-sg13g2" ] || { echo "missing IHP SG13G2 kit under PDK_ROOT"; exit 1; }
[ -d "${FLOW_HOME:-/nonexistent}" ] || { echo "missing OpenROAD-flow-scripts under FLOW_HOME"; exit 1; }

mkdir -p build/ci

# ---------------------------------------------------------------- function
# Release 1.3.1 has the function of release 1.3 with the bridge mended, and
# release 1.3 that of release 1.2.1 (the same design files).
step "signoff vma-1_3_1 lock,design,bench,coverage" signoff_step build/ci/vma-1_3_1-function.log \
  signoff/vma_1_3_1.toml --only lock,design,bench,coverage --out build/signoff/vma-1_3_1-function
step "signoff vma_pair-1_3_1 lock,design,bench" signoff_step build/ci/vma_pair-1_3_1-function.log \
  signoff/vma_pair_1_3_1.toml --only lock,design,bench --out build/signoff/vma_pair-1_3_1-function
step "signoff vma-1_3_1 mutants" signoff_step build/ci/vma-1_3_1-mutants.log \
  signoff/vma_1_3_1.toml --only mutants -j 8 --out build/signoff/vma-1_3_1-mutants
step "signoff vma-1_3 lock,design,bench" signoff_step build/ci/vma-1_3-function.log \
  signoff/vma_1_3.toml --only lock,design,bench --out build/signoff/vma-1_3-function
step "bridge keeps the held request through an APB reset" make check-bridge-reset
step "bridge check fails on the release 1.3 bridge" make check-bridge-reset-bad

# The derivative has the same design files under its own names and limits.
step "signoff vmac lock,design,bench,coverage" signoff_step build/ci/vmac-function.log \
  signoff/vmac.toml --only lock,design,bench,coverage --out build/signoff/vmac-function
step "signoff vmac_pair lock,design,bench" signoff_step build/ci/vmac_pair-function.log \
  signoff/vmac_pair.toml --only lock,design,bench --out build/signoff/vmac_pair-function
step "bench at LANES=4" make lanes4
step "formal proofs (accumulator, mutant miters)" make formal

# ---------------------------------------------------------------- implementation
step "flow of vma to global placement" make place THREADS=8
step "floorplan and scan targets" make check-floorplan
step "synthesis of the release 1.2.1 RTL" make fix-synth THREADS=8
step "four-state reset simulation" make check-reset-x
step "four-state check fails on a damaged RTL" make check-reset-x-bad
step "floorplan check fails on a rotated SRAM" make check-floorplan-bad
step "signoff vma early" signoff_step build/ci/vma-early.log \
  signoff/vma.toml --early build/vma/5_place.odb --out build/signoff/vma-early
step "flow of the release 1.3 layout to global placement" make place-1.3 THREADS=8
step "signoff vma-1_3 early" signoff_step build/ci/vma-1_3-early.log \
  signoff/vma_1_3.toml --early build/vma_1_3/5_place.odb --out build/signoff/vma-1_3-early
step "release 1.3 views: pins and outline of release 1.2.1" make check-pins-1.3 VMA_13_VIEWS=$PWD/views_1_3
step "release 1.3 views: Liberty clock-tree path within 0.1 ns of release 1.2.1" \
  make check-clock-tree-path-1.3 VMA_13_VIEWS=$PWD/views_1_3
step "release 1.3.1 views: pins and outline of release 1.2.1" make check-pins-1.3.1 VMA_131_VIEWS=$PWD/views_1_3_1
step "release 1.3.1 views: Liberty clock-tree path within 0.1 ns of release 1.2.1" \
  make check-clock-tree-path-1.3.1 VMA_131_VIEWS=$PWD/views_1_3_1
step "pending rows name release 1.3, 1.3.1 or vmac levels" scripts/check_pending.sh signoff/pending
step "pending check fails on a row of release 1.2.1 and on one of another level" scripts/check_pending.sh --bad
step "make signoff counts SIGNOFF OPEN as failed" make signoff-pass-bad
step "make signoff counts SIGNOFF PASS as passed" make signoff-pass-good
step "make signoff-vmac passes SIGNOFF OPEN on the area row alone" make signoff-open-area-good
step "make signoff-vmac fails SIGNOFF OPEN with another miss or without the row" make signoff-open-area-bad

# The derivative's pin check on release 1.3's views, damaged, must fail on
# the twin and on the order. The checks of its own views wait for them.
step "moved-pin check fails on damaged release 1.3 views" make check-pins-vmac-bad VMAC_VIEWS=$PWD/views_1_3
if [ -d views_vmac ]; then
  step "vmac views: pins of release 1.3 on the derivative's outline" make check-pins-vmac VMAC_VIEWS=$PWD/views_vmac
  step "vmac views: pin check fails on a moved twin and on swapped pins" make check-pins-vmac-bad VMAC_VIEWS=$PWD/views_vmac
  step "vmac views: Liberty clock-tree path against release 1.3" make check-clock-tree-path-vmac VMAC_VIEWS=$PWD/views_vmac
  step "vmac views: clock-tree path check fails on a damaged view" \
    make check-clock-tree-path-vmac-bad VMAC_VIEWS=$PWD/views_vmac
else
  skipped=$((skipped + 4))
  echo "=== vmac views: pins, damaged pins, clock-tree path, damaged clock-tree path"
  echo "skipped: views_vmac not committed"
fi
step "synthesis of vma_pair" make synth-pair
step "signoff vma_pair early" signoff_step build/ci/vma_pair-early.log \
  signoff/vma_pair.toml --early build/vma_pair/1_synth.v --out build/signoff/vma_pair-early

# ---------------------------------------------------------------- summary
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed, $skipped skipped"
[ "$failed" -eq 0 ]
