# ============================================================================
# asap7_rc.tcl : layer RC with clock wires on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at about 51 ohm/um. The tree is routed on
# M4 and above, so its estimate is taken from M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5
