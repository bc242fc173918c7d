# Parasitics of a restored final slice
#
# The slice's release (make slice-release) keeps no SPEF. This session extracts 6_final.odb as
# the final report does (define_process_corner, extract_parasitics with the kit's rules) and
# writes the SPEF into the results as RELEASE_SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RELEASE_SPEF)
puts "Wrote $::env(RELEASE_SPEF)"
