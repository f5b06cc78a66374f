# ==============================================================
# extract.tcl
# Sign-off's extraction of a stage's DEF
# ==============================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The LEF gives the cuts no resistance. The platform's values, read in
# the library's units, are those that sign-off extracts with.
read_liberty [lindex $::env(FAST_LIB_FILES) 0]
source $::env(SET_RC_TCL)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
