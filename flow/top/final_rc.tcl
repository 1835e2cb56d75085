# ============================================================================
# final_rc.tcl : mesh layer resistance for the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the report's drop
# analysis (PSM-0021). The extraction rules' sheet resistances are used.
set_layer_rc -layer M8 -resistance 0.0084
set_layer_rc -layer M9 -resistance 0.0089
