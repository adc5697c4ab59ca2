# TRUNK RULE FOR DETAILED ROUTING
# The trunk and tap nets are globally routed with twice the width and spacing (clock_trunk.tcl). At twice the width
# the detailed router left 48 violations of M4 and M5's rectangle-only rule on those nets alone after 15 iterations
# and did not converge (run top-route-5), so they are routed at the default width with twice the spacing, which the
# stock tree's root nets carried in top-route-3 without a violation.
set block [ord::get_db_block]
create_ndr -name clock_trunk_spacing -spacing {M4:M7 *2}
set count 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  assign_ndr -ndr clock_trunk_spacing -net [$net getName]
  incr count
}
utl::info FLW 941 "route_ndr: $count trunk and tap nets at the default width with twice the spacing"
