# -----------------------------------------------------------------------------
# eco.tcl : release 1.2's stage with the derivative's extraction
# -----------------------------------------------------------------------------

source flow/vmac/extract_redirect.tcl
source ./flow/vma/eco.tcl
