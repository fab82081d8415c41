#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_pending.sh : pending rows confined to the open levels
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

# Release 1.2.1 is signed off, so a miss may stand on the pending list only
# under the names of the release 1.3 and 1.3.1 levels and of the compact
# derivative:
# sign-off keys NAME:CHECK, and keys of the own checks without a colon, such
# as vma-1_3-clock-tree-path or vmac-power-idle. --bad runs the check on a
# list of rows of every open level, which it must pass, then on one with a
# row of vma itself and on one with a row of another level, which it must
# refuse.
allowed='^(vma-1_3|vma_pair-1_3|vma-1_3_1|vma_pair-1_3_1|vmac|vmac_pair)[:-]'

check() {
  local file=$1
  local faults
  faults=$(grep -Ev '^[[:space:]]*(#|$)' "$file" | grep -Ev "$allowed")
  if [ -n "$faults" ]; then
    echo "check_pending: rows of $file outside releases 1.3 and 1.3.1 and vmac:"
    echo "$faults"
    return 1
  fi
  echo "check_pending: every row of $file names a level of release 1.3, 1.3.1 or vmac"
}

# $1 case, $2 and on the rows of the list
must_refuse() {
  local case=$1
  shift
  printf '%s\n' "$@" > "$list"
  if check "$list"; then
    echo "check_pending: passed $case"
    return 1
  fi
  echo "check_pending: refused $case, as it must"
}

if [ "${1:-}" = "--bad" ]; then
  list=$(mktemp)
  trap 'rm -f "$list"' EXIT
  printf '%s\n' 'vma-1_3:timing         example row of release 1.3' 'vma_pair-1_3-flat-timing  own check' \
    'vma-1_3_1:timing  example row of release 1.3.1' 'vma_pair-1_3_1:slack  example row of its row' \
    'vmac:goals:die_area_um2  example row of the derivative' 'vmac_pair:slack  example row of its row' > "$list"
  check "$list" || { echo "check_pending: refused a row of an open level"; exit 1; }
  must_refuse "the row of release 1.2.1" 'vma-1_3:timing   example row of the new layout' 'vma:power        a miss of release 1.2.1' &&
    must_refuse "the row of another level" 'vmac:goals:die_area_um2  example row' 'vmac_row:slack  a level that does not exist'
  exit
fi

[ -f "${1:-}" ] || { echo "check_pending: cannot read ${1:-the pending list}"; exit 1; }
check "$1"
