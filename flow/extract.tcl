# PARASITICS
# The router's own extraction reads short nets up to 40% heavier than the
# sign-off command's, so each extraction runs here, in OpenROAD, on the
# stage's DEF, as sign-off extracts. A database built from the LEFs keeps
# the technology LEF's cut resistances.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
