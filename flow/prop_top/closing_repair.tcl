# The top's repairs in each round of its closing ECO (ECO_REPAIR_TCL), ahead of the flow's: the ports' hold chains as in
# the first ECO, the via keep-outs at the blocks' edges with the reroute of the nets that the last detailed route
# left with markers, and repeaters on the routes that go round a block.
source [file join [file dirname [info script]] port_hold.tcl]
source [file join [file dirname [info script]] edge_cuts.tcl]
source [file join [file dirname [info script]] detours.tcl]
