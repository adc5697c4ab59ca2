# Reads a detailed route report as the top's ECO does (flow/prop_top/edge_cuts.tcl), on a routed top database, in
# memory only: nothing is written. Used by make test-edge-cuts.
read_db $::env(EDGE_CUTS_ODB)
set ::env(ECO_DRC_REPORT) $::env(EDGE_CUTS_REPORT)
source [file join [file dirname [info script]] ../../flow/prop_top/edge_cuts.tcl]
