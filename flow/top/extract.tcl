# ============================================================================
# extract.tcl : SPEF of a routed top database, for the ECO's next session
# ============================================================================
# In a session of its own, because extraction reorders the wires of the
# database and the detailed router then crashes on them; the database is not
# written back. Both corners read this one extraction, as in write_views.tcl,
# whose rules file has a single model.

# A Liberty file sets the command units that the layer resistances need
read_liberty [lindex [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*] 0]
read_db $::env(EXTRACT_ODB)
source $::env(COMMON_DIR)/asap7_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
