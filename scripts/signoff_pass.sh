#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff_pass.sh : one sign-off run that passes on SIGNOFF PASS alone
# -----------------------------------------------------------------------------
set -u

# The arguments are those of 'signoff run'. SIGNOFF OPEN exits 0 while a miss
# stands on the pending list, and counts as a failure here, as do PARTIAL,
# FAIL, ERROR and a run without a verdict.
log=$(mktemp)
signoff run "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
# The verdict line names the run after the verdict ("SIGNOFF PASS vma-1_3:
# 29 passed; ..."), so the verdict is its second word.
verdict=$(grep '^SIGNOFF ' "$log" | tail -n 1)
rm -f "$log"
if [ "$status" -ne 0 ] || [ "$(echo "$verdict" | awk '{print $1, $2}')" != "SIGNOFF PASS" ]; then
  echo "signoff_pass: ${verdict:-no verdict}, exit $status"
  exit 1
fi
