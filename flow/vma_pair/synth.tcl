# -----------------------------------------------------------------------------
# synth.tcl : vma_pair netlist with the vma macro as a black box
# -----------------------------------------------------------------------------

yosys -import

file mkdir build/vma_pair

# The macro is hardened on its own, so the top reads only its port list.
set source [open rtl/vma.sv]
set text [read $source]
close $source
set header [string range $text 0 [expr {[string first "\n);\n" $text] + 3}]]
regsub {module vma #\(.*?\) \(} $header {module vma (} header
set stub [open build/vma_pair/vma_ports.sv w]
puts $stub "$header\nendmodule"
close $stub

read_slang --empty-blackboxes --top vma_pair build/vma_pair/vma_ports.sv rtl/vma_pair.sv
yosys hierarchy -top vma_pair
yosys proc
opt_clean
check -assert

write_verilog -noattr build/vma_pair/1_synth.v
