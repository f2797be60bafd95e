# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. Our trees are routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the power-grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
