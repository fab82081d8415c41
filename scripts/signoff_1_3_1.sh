#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_1_3_1.sh : release 1.3.1 to GDS, sign-off and own checks
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
source scripts/signoff_steps.sh

make_args=(THREADS=8)

# ---------------------------------------------------------------- vma
# The release 1.3 layout first, as the fix's base, then the fix
run make final-1.3 gds-1.3 views-1.3 spare-map-1.3 "${make_args[@]}"
run make synth-1.3.1 fix-1.3.1 gds-1.3.1 views-1.3.1 spare-map-1.3.1 image-1.3.1 "${make_args[@]}"
run scripts/signoff_pass.sh signoff/vma_1_3_1.toml -j 8 "${signoff_flags[@]}" --out build/signoff/vma-1_3_1
run make parasitics-1.3.1 "${make_args[@]}"

# ---------------------------------------------------------------- vma_pair
run make pair-1.3.1 "${make_args[@]}"
run scripts/signoff_pass.sh signoff/vma_pair_1_3_1.toml -j 8 "${signoff_flags[@]}" --out build/signoff/vma_pair-1_3_1
run make parasitics-pair-1.3.1 "${make_args[@]}"

# ---------------------------------------------------------------- own checks
run make check-bridge-reset check-bridge-reset-bad
run make check-scan-1.3.1 check-reset-x-1.3.1 check-pins-1.3.1 check-pins-1.3.1-bad check-clock-tree-path-1.3.1 \
  "${make_args[@]}"
run make -k checks-1.3.1 "${make_args[@]}"

# ---------------------------------------------------------------- rebuild
# The rows of the release 1.3 macro are compared before the fix's, since the
# fix stands on that layout; release 1.3's row is not built here.
run make check-build COMPARE_LEVELS=vma_1_3
run make check-build-1.3.1

summary signoff_1_3_1
