# Top wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 a resistance
# The platform leaves them at zero, which stops power grid analysis (PSM-0021), so they get
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
