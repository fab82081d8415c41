# -----------------------------------------------------------------------------
# synth.tcl : vma_pair netlist with the vma macro as a black box
# -----------------------------------------------------------------------------

yosys -import

set build_dir build/vma_pair
if {[info exists ::env(PAIR_BUILD_DIR)]} {
  set build_dir $::env(PAIR_BUILD_DIR)
}
file mkdir $build_dir

# The macro is hardened on its own, so the top reads only its port list.
# The copy stands in the build folder, so its include is found through -I.
set source [open rtl/vma.sv]
set text [read $source]
close $source
set header [string range $text 0 [expr {[string first "\n);\n" $text] + 3}]]
regsub {module vma #\(.*?\) \(} $header {module vma (} header
set stub [open $build_dir/vma_ports.sv w]
puts $stub "$header\nendmodule"
close $stub

read_slang --empty-blackboxes -I rtl --top vma_pair $build_dir/vma_ports.sv rtl/vma_pair.sv
yosys hierarchy -top vma_pair
yosys proc
opt_clean
check -assert

write_verilog -noattr $build_dir/1_synth.v
