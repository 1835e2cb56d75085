# ============================================================================
# delay_cells.tcl : cells that the top's repair sessions may and may not use
# ============================================================================
# Sourced by cts.tcl inside the flow, and by session.tcl in the project's own
# sessions, which read Liberty without the flow's list. The list is that of
# DONT_USE_CELLS in config.mk, less the kit's delay cells HB1xp67 to HB4xp67,
# which hold repair may use.

set_dont_use [get_lib_cells -quiet {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]
unset_dont_use [get_lib_cells -quiet {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
