#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_vmac.sh : vmac to GDS, sign-off, own checks and manifest
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
source scripts/signoff_steps.sh

# VMAC_BUILD names the layout's folder, build/vmac unless set.
build=${VMAC_BUILD:-$PWD/build/vmac}
build_rel=${build#$PWD/}
make_args=(THREADS=8 VMAC_BUILD="$build")

# ---------------------------------------------------------------- vmac
# Should the outline go out above the area goal, the goal's row alone may
# stand on the pending list, and SIGNOFF OPEN on that row passes.
run make final-vmac gds-vmac views-vmac spare-map-vmac image-vmac "${make_args[@]}"
run env SIGNOFF_OPEN_ROW=vmac:goals:die_area_um2 scripts/signoff_pass.sh signoff/vmac.toml -D build="$build_rel" -j 8 \
  "${signoff_flags[@]}" --out build/signoff/vmac
run make parasitics-vmac "${make_args[@]}"
run make report-r7-vmac "${make_args[@]}"

# ---------------------------------------------------------------- vmac_pair
run make pair-vmac "${make_args[@]}"
run scripts/signoff_pass.sh signoff/vmac_pair.toml -D views="$build_rel/views" -j 8 "${signoff_flags[@]}" \
  --out build/signoff/vmac_pair
run make parasitics-pair-vmac "${make_args[@]}"

# ---------------------------------------------------------------- own checks
run make check-scan-vmac check-reset-x-vmac check-floorplan-vmac check-pins-vmac check-clock-tree-path-vmac \
  "${make_args[@]}"
run make -k checks-vmac "${make_args[@]}"
run scripts/check_pending.sh signoff/pending

# ---------------------------------------------------------------- damaged cases
run make -k checks-bad-vmac "${make_args[@]}"
run make check-pins-vmac-bad check-floorplan-vmac-bad check-clock-tree-path-vmac-bad "${make_args[@]}"
run make signoff-open-area-good signoff-open-area-bad
run scripts/check_pending.sh --bad

# ---------------------------------------------------------------- rebuild
# Every stage output against the manifest's vmac rows, byte for byte. A trial
# folder is no release build, so it is not compared, and the summary says so.
if [ "$build" = "$PWD/build/vmac" ]; then
  run make check-build-vmac
else
  skipped+=("make check-build-vmac: the layout is in $build_rel, not build/vmac")
fi

summary signoff_vmac
