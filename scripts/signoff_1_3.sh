#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_1_3.sh : release 1.3 to GDS, sign-off, the own checks and the
# manifest comparison (make signoff)
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
source scripts/signoff_steps.sh

# VMA_13_BUILD names the layout's folder, build/vma_1_3 unless set.
build=${VMA_13_BUILD:-$PWD/build/vma_1_3}
build_rel=${build#$PWD/}
make_args=(THREADS=8 VMA_13_BUILD="$build")

# ---------------------------------------------------------------- vma
run make final-1.3 gds-1.3 views-1.3 spare-map-1.3 image-1.3 "${make_args[@]}"
run scripts/signoff_pass.sh signoff/vma_1_3.toml -D build="$build_rel" -j 8 "${signoff_flags[@]}" --out build/signoff/vma-1_3
run make parasitics-1.3 "${make_args[@]}"

# ---------------------------------------------------------------- vma_pair
run make pair-1.3 "${make_args[@]}"
run scripts/signoff_pass.sh signoff/vma_pair_1_3.toml -D views="$build_rel/views" -j 8 "${signoff_flags[@]}" \
  --out build/signoff/vma_pair-1_3
run make parasitics-pair-1.3 "${make_args[@]}"

# ---------------------------------------------------------------- own checks
run make check-scan-1.3 check-reset-x-1.3 check-floorplan-1.3 check-pins-1.3 check-pins-1.3-bad check-clock-tree-path-1.3 "${make_args[@]}"
run make -k checks-1.3 "${make_args[@]}"

# ---------------------------------------------------------------- rebuild
# Every stage output against the release manifest, byte for byte. A trial
# folder is no release build, so it is not compared, and the summary says so.
if [ "$build" = "$PWD/build/vma_1_3" ]; then
  run make check-build
else
  skipped+=("make check-build: the layout is in $build_rel, not build/vma_1_3")
fi

summary signoff_1_3
