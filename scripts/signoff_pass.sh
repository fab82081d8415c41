#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_pass.sh : one sign-off run that passes on SIGNOFF PASS alone
# -----------------------------------------------------------------------------
set -u

# The arguments are those of 'signoff run'. SIGNOFF OPEN exits 0 while a miss
# stands on the pending list, and counts as a failure here, as do PARTIAL,
# FAIL, ERROR and a run without a verdict. SIGNOFF_OPEN_ROW below makes the
# one exception.
log=$(mktemp)
signoff run "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
# The verdict line names the run after the verdict ("SIGNOFF PASS vma-1_3:
# 29 passed; ..."), so the verdict is its second word.
verdict=$(grep '^SIGNOFF ' "$log" | tail -n 1)
rm -f "$log"

# SIGNOFF_OPEN_ROW (NAME:CHECK:ITEM) names the one pending row under which
# SIGNOFF OPEN passes as well: the run's report, in the folder given by
# --out, must hold misses under that row alone, and the pending list
# (SIGNOFF_PENDING, signoff/pending unless set) must hold the row.
if [ -n "${SIGNOFF_OPEN_ROW:-}" ] && [ "$status" -eq 0 ] && [ "$(echo "$verdict" | awk '{print $1, $2}')" = "SIGNOFF OPEN" ]; then
  out=
  previous=
  for argument in "$@"; do
    [ "$previous" = "--out" ] && out=$argument
    previous=$argument
  done
  if [ -n "$out" ] && python3 "$(dirname "$0")/open_misses.py" "$out/report.json" "$SIGNOFF_OPEN_ROW" \
       "${SIGNOFF_PENDING:-signoff/pending}"; then
    echo "signoff_pass: $verdict, accepted on $SIGNOFF_OPEN_ROW alone"
    exit 0
  fi
fi

if [ "$status" -ne 0 ] || [ "$(echo "$verdict" | awk '{print $1, $2}')" != "SIGNOFF PASS" ]; then
  echo "signoff_pass: ${verdict:-no verdict}, exit $status"
  exit 1
fi
