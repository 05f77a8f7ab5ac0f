# Threshold swaps after the mending step, in the format that
# scripts/eco/vt_swaps.tcl (ECO_STEP=write) writes: cell, master in the routed
# database, new master. Empty until the layout's sign-off timing asks for swaps.
set swaps {
}
source [file join [file dirname [info script]] eco.tcl]
