# -----------------------------------------------------------------------------
# signoff_steps.sh : step runner and summary of the sign-off scripts
# -----------------------------------------------------------------------------

# Sourced by the sign-off scripts, from the project's root.
# Each step runs to the end, and a failed one is listed in the summary.
failed=()
skipped=()
unset PAIR_VIEWS
read -r -a signoff_flags <<< "${SIGNOFF_FLAGS:-}"

run() {
  echo "=== $*"
  "$@" || failed+=("$*")
}

# $1 name of the script; the exit status is that of the whole run
summary() {
  local step
  for step in "${skipped[@]}"; do
    echo "not run: $step"
  done
  for step in "${failed[@]}"; do
    echo "failed: $step"
  done
  echo "$1: ${#failed[@]} steps failed"
  [ ${#failed[@]} -eq 0 ]
}
