# -----------------------------------------------------------------------------
# icarus_common.sh : tools and kit models for the Icarus checks
# -----------------------------------------------------------------------------
# Sourced by a check script once it has set check and bench.

set -u
cd "$(dirname "${BASH_SOURCE[0]}")/.."
root=$(pwd)
verif_dir=${VERIF_DIR:-$root/build/verif}

# The fixed layout, and the release layout that it was made on
build_dir=$(realpath -ms "${VMA_BUILD_DIR:-build/vma_rev1}")
base_dir=$(realpath -ms "${VMA_BASE_DIR:-build/vma}")

# ---------------------------------------------------------------- tools and kit
for tool in iverilog vvp python3 perl; do
  command -v "$tool" >/dev/null || { echo "$check: missing tool $tool"; exit 1; }
done
cells_dir=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=("$sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
             "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "$cells_dir/sg13g2_stdcell.v" "$cells_dir/sg13g2_udp.v" "$bench" "${sram_models[@]}"; do
  [ -f "$file" ] || { echo "$check: missing $file"; exit 1; }
done

# ---------------------------------------------------------------- cell models
# A zero-delay flop in the kit's models updates Q in the same time step as its
# clock edge, so a flop behind a buffered or gated clock takes the new value.
# The copy in folder $1 gives each flop primitive 100 ps from clock to Q.
delayed_cell_models() {
  local copy=$1/sg13g2_stdcell_q_delay.v
  perl -pe 's/^(\s*)(ihp_dff_\w+)\s*\(/$1$2 #0.1 (/' "$cells_dir/sg13g2_stdcell.v" > "$copy"
  if ! grep -q 'ihp_dff_[a-z_0-9]* #0.1' "$copy"; then
    echo "$check: FAIL (no flop primitive found in the cell models)"
    exit 1
  fi
  cell_models=("$cells_dir/sg13g2_udp.v" "$copy")
}
