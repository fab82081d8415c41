#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_pending.sh : pending rows confined to the release 1.3 levels
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

# Release 1.2.1 is signed off, so a miss may stand on the pending list only
# under the names of the release 1.3 levels: sign-off keys NAME:CHECK, and
# keys of the own checks without a colon, such as vma-1_3-clock-tree-path.
# --bad runs the check on a list with a row of vma itself, which it must
# refuse.
allowed='^(vma-1_3|vma_pair-1_3)[:-]'

check() {
  local file=$1
  local faults
  faults=$(grep -Ev '^[[:space:]]*(#|$)' "$file" | grep -Ev "$allowed")
  if [ -n "$faults" ]; then
    echo "check_pending: rows of $file outside release 1.3:"
    echo "$faults"
    return 1
  fi
  echo "check_pending: every row of $file names a release 1.3 level"
}

if [ "${1:-}" = "--bad" ]; then
  bad=$(mktemp)
  printf '%s\n' 'vma-1_3:timing   example row of the new layout' 'vma:power        a miss of release 1.2.1' > "$bad"
  if check "$bad"; then
    rm -f "$bad"
    echo "check_pending: passed a row of release 1.2.1"
    exit 1
  fi
  rm -f "$bad"
  echo "check_pending: refused the row of release 1.2.1, as it must"
  exit 0
fi

[ -f "${1:-}" ] || { echo "check_pending: cannot read ${1:-the pending list}"; exit 1; }
check "$1"
