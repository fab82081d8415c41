# -----------------------------------------------------------------------------
# extract.tcl : routed parasitics for the ECO stages, sign-off's fast scale
# -----------------------------------------------------------------------------

# Release 1.2's script writes the maximum RC for the slow corner and, where
# asked, the nominal values for the fast corner. Sign-off reads the fast
# corner at 0.88 times the nominal capacitance, and at the nominal values
# the stage's fast hold read 23 ps above sign-off's in release 1.3. Here the
# release script writes the slow corner alone, and the fast corner's file
# (it keeps its name, _nom.spef) is written from the same extraction with
# sign-off's scale.
set fast_spef $::env(VMA_EXTRACT_SPEF_NOMINAL)
unset ::env(VMA_EXTRACT_SPEF_NOMINAL)

source ./flow/vma/extract.tcl

# The factors of adjust_rc apply to the extracted values, not to the last
# adjustment.
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef_undated $fast_spef
