# Wire parasitics for every stage after synthesis.
# The platform's values first; then three changes:
# - clock nets are estimated on M5, which the tree's routes use, instead of the
#   platform's 51 ohm/um average (M5 has 19 ohm/um);
# - M8 and M9 carry only the supply mesh and have no resistance in the
#   platform's technology, which stops the flow's drop analysis (PSM-0021):
#   they get the extraction rules' sheet values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
