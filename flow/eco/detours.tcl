# ==============================================================
# detours.tcl  detoured nets of the patch routed again afresh
# ==============================================================

source [file join [file dirname [info script]] .. rasterizer session.tcl]
source [file join [file dirname [info script]] routing.tcl]
set eco_dir $::env(ECO_DIR)
read_db $::env(DETOUR_INPUT)

# The detailed router, working in the crowded slot, routed some patch
# nets many times their pins' span (trial R28: a two-pin net of 127 um
# with 3,485 um of wire, 0.62 pF). A session of its own plans them again
# on the routed database, as the full flow's reroute.tcl does.
set nets {}
set list_file [open $::env(DETOUR_NETS)]
while {[gets $list_file name] >= 0} {
  lappend nets $name
}
close $list_file
open_routing_window
route_window $nets [file rootname [file tail $::env(DETOUR_OUTPUT)]]
write_db $::env(DETOUR_OUTPUT)
