#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_all.sh : release 1.2.1, both levels to GDS, sign-off and the own
# checks (make signoff-1.2.1)
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

failed=()

# Makefile.pair exports PAIR_VIEWS as it stood when the calling make read it.
# Run from 'make signoff' on an empty build, that is the interim abstract,
# and the row would be built on it although the routed views exist by then.
unset PAIR_VIEWS

# SIGNOFF_FLAGS passes options such as --record to both sign-off runs.
read -r -a signoff_flags <<< "${SIGNOFF_FLAGS:-}"

# Each step runs to the end, so one pass lists every miss.
run() {
  echo "=== $*"
  "$@" || failed+=("$*")
}

# ---------------------------------------------------------------- vma
# The release 1.2 layout from rtl/, then the release 1.2.1 fix made on it
run make gds spare-map THREADS=8
run make fix-synth THREADS=8
run make fix fix-gds fix-views fix-spare-map THREADS=8
run scripts/signoff_pass.sh signoff/vma.toml -j 8 "${signoff_flags[@]}" --out build/signoff/vma
run make parasitics-vma

# ---------------------------------------------------------------- vma_pair
# A make of its own, because the pair takes the macro's routed views only if
# they exist when make reads its makefiles.
run make synth-pair pair-gds
run scripts/signoff_pass.sh signoff/vma_pair.toml -j 8 "${signoff_flags[@]}" --out build/signoff/vma_pair
run make parasitics-pair

# ---------------------------------------------------------------- own checks
run make check-scan check-reset-x check-floorplan pair-tm2
run make -k checks

# ---------------------------------------------------------------- rebuild
# Every stage output against the release manifest, byte for byte
run make check-build-1.2.1

for step in "${failed[@]}"; do
  echo "failed: $step"
done
echo "signoff_all: ${#failed[@]} steps failed"
[ ${#failed[@]} -eq 0 ]
