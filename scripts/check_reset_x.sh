#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_reset_x.sh : four-state reset simulation in Icarus Verilog
# -----------------------------------------------------------------------------
# Usage: scripts/check_reset_x.sh [rtl|synth|final|bad|NETLIST.v ...]
# VERIF_DIR moves the work folder from build/verif.

check=check_reset_x
bench=tests/cases/vma_reset_x_tb.sv
source "$(dirname "$0")/icarus_common.sh"
work=$verif_dir/reset_x

targets=("$@")
if [ ${#targets[@]} -eq 0 ]; then
  targets=(rtl)
  if [ -f "$build_dir/6_final.v" ]; then
    targets+=(final)
  else
    targets+=(synth)
  fi
fi

mkdir -p "$work"

# ---------------------------------------------------------------- models
delayed_cell_models "$work"
models=("${cell_models[@]}" "${sram_models[@]}")

# ---------------------------------------------------------------- RTL copy
# Icarus 13 has no array parameters, so the copy turns each unpacked localparam
# array into a flat vector and its selects into part selects.
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "${VMA_DESIGN:-designs/vma.json}") || exit 1
rtl_copy=$work/rtl
rm -rf "$rtl_copy"
mkdir -p "$rtl_copy"
for file in $rtl_files; do
  perl -0pe '
    if (s/localparam\s+logic\s+\[(\d+):0\]\s+(\w+)\s*\[(\w+)\]\s*=\s*\x27\{([^}]*)\};/
          "localparam logic [$3*" . ($1 + 1) . "-1:0] $2 = {"
          . join(", ", reverse map { s{^\s+|\s+$}{}gr } split(m{,}, $4)) . "};"/se) {
      my ($name, $width) = ($2, $1 + 1);
      s/\b$name\[([^\]]+)\]/$name\[$width*($1) +: $width\]/g;
    }' "$file" > "$rtl_copy/$(basename "$file")" || exit 1
done

# ---------------------------------------------------------------- run
run() {
  local name=$1
  shift
  local dir=$work/$name
  mkdir -p "$dir"
  local start=$SECONDS

  iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -I "$root" -I "$root/rtl" -s vma_reset_x_tb \
    -o "$dir/sim.vvp" "$bench" "${models[@]}" "$@" > "$dir/compile.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -v -e 'sorry: ifnone' -e 'sorry: constant selects' "$dir/compile.log" | head -20
    echo "check_reset_x: $name FAIL (compile, see $dir/compile.log)"
    return 1
  fi

  timeout 1200 vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
  local status=$?
  grep '^RESET-X' "$dir/sim.log" | head -30 | sed 's/^/    /'
  if [ $status -eq 0 ] && [ "$(grep '^RESET-X' "$dir/sim.log" | tail -n 1)" = "RESET-X PASS" ]; then
    echo "check_reset_x: $name PASS ($((SECONDS - start)) s)"
    return 0
  fi
  echo "check_reset_x: $name FAIL ($((SECONDS - start)) s, see $dir/sim.log)"
  return 1
}

netlist() {
  local name=$1
  local file=$2
  if [ ! -f "$file" ]; then
    echo "check_reset_x: $name FAIL (no netlist $file)"
    return 1
  fi
  case "$file" in
    /*) run "$name" "$file" ;;
    *)  run "$name" "$root/$file" ;;
  esac
}

# The RTL copy without the reset of the stream's valid register must fail.
bad() {
  local bad_copy=$work/bad_rtl
  rm -rf "$bad_copy"
  cp -r "$rtl_copy" "$bad_copy"
  sed -i '/^\s*valid_q <= 1.b0;/d' "$bad_copy/vma_readout.sv"
  if [ "$(diff "$rtl_copy/vma_readout.sv" "$bad_copy/vma_readout.sv" | grep -c '^<')" -ne 1 ]; then
    echo "check_reset_x: bad FAIL (the valid_q reset was not found in vma_readout.sv)"
    return 1
  fi
  if run bad "$bad_copy"/*.sv; then
    echo "check_reset_x: passed the RTL without the axis_tvalid reset"
    return 1
  fi
  if ! grep -q 'unknown axis_tvalid' "$work/bad/sim.log"; then
    echo "check_reset_x: the bad RTL failed, but not on axis_tvalid"
    return 1
  fi
  echo "check_reset_x: failed on the RTL without the axis_tvalid reset, as it must"
  return 0
}

failed=0
for target in "${targets[@]}"; do
  case "$target" in
    rtl)   run rtl "$rtl_copy"/*.sv || failed=1 ;;
    synth) netlist synth "$build_dir/1_synth.v" || failed=1 ;;
    final) netlist final "$build_dir/6_final.v" || failed=1 ;;
    bad)   bad || failed=1 ;;
    *.v)   netlist "$(basename "$target" .v)" "$target" || failed=1 ;;
    *)     echo "check_reset_x: unknown target $target"; failed=1 ;;
  esac
done
exit $failed
