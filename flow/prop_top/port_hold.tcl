# Hold from the input ports, repaired by the size of the buffers already on the port's path (ECO_REPAIR_TCL of the
# top's ECO).
#
# An input port's hold delay is 0 against the reference register's early clock arrival, and its register is captured
# at its late arrival, so 5% OCV on both whole clock paths (about 10% of 470 ps at SS) stands against the short path
# from the port (specification, Clocks and scan). On the routed top of run top-route-5, 896 stream input registers
# missed hold at SS by up to 66 ps before the ECO, and the flow's hold repair answered with 2,771 new buffers, more
# than the top's cell limit leaves (closure record, ECO round on the routed top). Each port already drives its
# register through a chain of buffers: its input buffer (BUFx2) and the hold buffers that earlier repairs added.
# Those cells are resized here, in turn from the port, up the order BUFx2, HB1xp67, HB2xp67, HB3xp67, HB4xp67 (the
# same width or up to two sites wider), until the registers that the chain feeds reach the ECO's hold margin. A size
# is kept only while those registers keep ECO_SETUP_MARGIN of setup slack and the slew at the cell's output and at
# the registers stays 20 ps under the limit that the ECO's repair_design works to. No cell or net is added, so the
# routed parasitics of every net stay valid for the timing here. What this leaves is the flow's hold repair's. A chain
# whose registers keep the hold margin but miss ECO_SETUP_MARGIN of setup is sized down the same order instead, as far
# as hold allows.

namespace eval ::port_hold {}


# Endpoint pins (D) of registers that the buffer's output reaches with no register between.
proc ::port_hold::endpoints {inst} {
  set found {}
  foreach pin [get_fanout -from [get_pins [get_full_name $inst]/Y] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend found $pin
    }
  }
  return $found
}

proc ::port_hold::slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc ::port_hold::worst {pins kind} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# The slew limit is 320 ps at SS; the ECO's repair_design works to ECO_SLEW_MARGIN percent under it, and would
# otherwise undo a size that passes the limit but not its margin.
set port_slew_limit [expr {320.0 * (1.0 - ([info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0) / 100.0) - 20.0}]
set port_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) + 2.0 : 2.0}]
set port_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
sta::worst_slack_cmd min

# INPUT BUFFERS
# The chain of buffers from each data input port towards its registers (the input buffer and any hold buffers that
# the flow put before or after it), for every port whose registers lie under the margin.
proc ::port_hold::size_order {master} {
  set order {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  return [lsearch -exact $order $master]
}
set candidates {}
set setup_candidates {}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getName] in $clock_ports || [$term getNet] eq "NULL"} continue
  set chain {}
  set net [$term getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set db_inst [[lindex $loads 0] getInst]
    if {[::port_hold::size_order [[$db_inst getMaster] getName]] < 0} break
    lappend chain [get_cells [$db_inst getName]]
    set net [[$db_inst findITerm Y] getNet]
  }
  if {![llength $chain]} continue
  set registers [::port_hold::endpoints [lindex $chain end]]
  if {![llength $registers]} continue
  if {[::port_hold::worst $registers slack_min] < $port_hold_margin} {
    lappend candidates [list $chain $registers]
  } elseif {[::port_hold::worst $registers slack_max] < $port_setup_margin} {
    lappend setup_candidates [list $chain $registers]
  }
}

# SIZING
# The cells of a chain are taken in turn from the port, each up the order BUFx2, HB1, HB2, HB3, HB4 from its own
# size, while setup and slew allow and until hold is met.
set resized {}
set short 0
foreach entry $candidates {
  lassign $entry chain loads
  foreach inst $chain {
    set name [get_full_name $inst]
    set original [get_property $inst ref_name]
    set chosen $original
    foreach size [lrange {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} \
        [expr {[::port_hold::size_order $original] + 1}] end] {
      replace_cell $inst $size
      set setup [::port_hold::worst $loads slack_max]
      set slew [::port_hold::slew [concat [list [get_pins $name/Y]] $loads]]
      if {$setup < $port_setup_margin || $slew > $port_slew_limit} {
        break
      }
      set chosen $size
      if {[::port_hold::worst $loads slack_min] >= $port_hold_margin} break
    }
    replace_cell $inst $chosen
    if {$chosen ne $original} {
      dict incr resized $chosen
    }
    if {[::port_hold::worst $loads slack_min] >= $port_hold_margin} break
  }
  if {[::port_hold::worst $loads slack_min] < $port_hold_margin} {
    incr short
  }
}
utl::info FLW 950 "port_hold: [llength $candidates] input ports ahead of registers under $port_hold_margin ps of hold;\
  cells resized to [join [lmap {size count} $resized { list $count $size }] {, }]; $short ports still under the margin"

# SETUP ON THE SAME CHAINS
# A chain whose registers miss setup by the ECO's margin while they keep the hold margin gives delay back, each cell
# in turn from the port down to the smallest size of the same order that still keeps hold: in the third top ECO,
# scan_in[25] reached scan_pipe_in_q[25] through six hold buffers, four of them HB2xp67 that round 1's hold repair had
# put on the port's path, and missed setup by 100.3 ps after round 2 with 128.7 ps of hold slack.
set order {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set shrunk {}
set late 0
foreach entry $setup_candidates {
  lassign $entry chain loads
  foreach inst $chain {
    set original [get_property $inst ref_name]
    set chosen $original
    foreach size [lrange $order 0 [expr {[::port_hold::size_order $original] - 1}]] {
      replace_cell $inst $size
      if {[::port_hold::worst $loads slack_min] >= $port_hold_margin} {
        set chosen $size
        break
      }
    }
    replace_cell $inst $chosen
    if {$chosen ne $original} {
      dict incr shrunk $chosen
    }
    if {[::port_hold::worst $loads slack_max] >= $port_setup_margin} break
  }
  if {[::port_hold::worst $loads slack_max] < $port_setup_margin} {
    incr late
  }
}
utl::info FLW 951 "port_hold: [llength $setup_candidates] input ports ahead of registers under $port_setup_margin ps of\
  setup with hold met; cells resized down to [join [lmap {size count} $shrunk { list $count $size }] {, }];\
  $late ports still under the setup margin"
