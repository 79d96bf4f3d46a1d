source [file join [file dirname [info script]] common.tcl]

load_stage
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use $::env(DONT_USE)
source_hook cts
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# loads held off the tree
# The tree builder puts the SRAMs on a tree of their own, clocked well before the registers
# that feed them, and it would bury the dividers and the forwarding buffers among the leaves.
# Their clock pins are taken off the nets here and hung back on the built tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [$inst findITerm clk]
  }
}
set divider_pins [lmap name $clock_dividers {[$block findInst $name] findITerm CLK}]
set forward_pins [lmap name $clock_forward_buffers {[$block findInst $name] findITerm A}]
foreach iterm [concat $sram_pins $divider_pins $forward_pins] {
  if {[$iterm getNet] eq "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
  }
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}
puts "held off the tree: [llength $sram_pins] SRAM clock pins, [llength $divider_pins] dividers, [llength $forward_pins] forwarding buffers"

# The divided clocks reach only the four gates beside them, and the pclk trees are built by hand
# below, so the builder leaves those nets alone.
set divided_nets [lmap pin {u_clkgen.u_div2_buf.u_buf u_clkgen.u_div4_buf.u_buf} {[[$block findInst $pin] findITerm Y] getNet}]
set pclk_nets [lmap pin {u_clkgen.u_pclk0_mux.u_mux u_clkgen.u_pclk1_mux.u_mux} {[[$block findInst $pin] findITerm Y] getNet}]
set_cts_config -skip_nets [lmap net [concat $divided_nets $pclk_nets] {$net getName}]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr half

# dividers on the root
# The dividers are clocked from the root net, ahead of the first tree buffer, so that each pclk
# tree starts early enough to meet the clk_sw leaves at the transfer registers.
set root_net [[[$block findInst u_clkgen.u_clk_mux.u_mux] findITerm Y] getNet]
foreach iterm $divider_pins {
  $iterm connect $root_net
}

# the cell that drives a clock net, and the net ahead of that cell, one stage up the tree
proc net_driver {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  error "clock net [$net getName] has no driver"
}

proc upper_net {inst} {
  foreach candidate [$inst getITerms] {
    if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getMTerm] getName] in {A CLK}} {
      return [$candidate getNet]
    }
  }
  error "[$inst getName] has no clock input"
}

# pclk trees
# Each pclk tree is two levels deep: a root buffer beside the pclk mux, which drives the wire to
# the link interface, and one leaf buffer for each band of registers by height. The builder's
# three levels brought the pclk registers some 40 ps later than the clk_sw registers that they
# exchange data with.
# a leaf qualifies as an SRAM feed only if buffers alone lead up to the core
# clock mux: a clock gate on the way would stop the macro with unrelated logic
proc on_core_tree {inst} {
  while {1} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    if {[string match AO22* $master] && [string match *u_clk_mux* [$inst getName]]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    if {[catch {net_driver [upper_net $inst]} inst]} {
      return 0
    }
  }
}

proc build_pclk_tree {root_net name} {
  global block pclk_root_buffer pclk_leaf_buffer pclk_leaf_size
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set count [llength $sinks]
  set leaves [expr {($count + $pclk_leaf_size - 1) / $pclk_leaf_size}]
  set trunk [odb::dbNet_create $block "${name}_trunk"]
  $trunk setSigType CLOCK
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $pclk_root_buffer] "${name}_root_buffer"]
  set by_height [lsort -integer -index 2 $sinks]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set group [lrange $by_height [expr {$leaf * $count / $leaves}] [expr {($leaf + 1) * $count / $leaves - 1}]]
    set net [odb::dbNet_create $block "${name}_leaf_$leaf"]
    $net setSigType CLOCK
    set group_x 0
    set group_y 0
    foreach sink $group {
      lassign $sink iterm x y
      set held [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      [$iterm getInst] setDoNotTouch $held
      incr group_x $x
      incr group_y $y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $pclk_leaf_buffer] "${name}_leaf_buffer_$leaf"]
    set group_x [expr {$group_x / [llength $group]}]
    set group_y [expr {$group_y / [llength $group]}]
    $buffer setLocation $group_x $group_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
  }
  $root setLocation {*}[[net_driver $root_net] getLocation]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $root_net
  [$root findITerm Y] connect $trunk
  puts "$name: $count sinks on $leaves leaf buffers"
}

foreach net $pclk_nets port {0 1} {
  build_pclk_tree $net pclk${port}_tree
}

# SRAM clock pins
# Each macro gets a strong buffer of its own, fed from the tree two stages above the leaf buffer
# nearest to its clock pin and placed beside the driver of that stage, so that the tree nets carry
# only a short stub and the new buffer drives the wire to the macro. The macro then sees the edge
# about one stage before the registers around it, and its 50 ps of hold is met without delay
# chains.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [on_core_tree $inst]} {
      lassign [$inst getLocation] x y
      lappend leaf_buffers [list $inst $x $y]
      break
    }
  }
}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach iterm $sram_pins {
  set macro [$iterm getInst]
  set pin_box [$iterm getBBox]
  set best ""
  foreach leaf $leaf_buffers {
    lassign $leaf inst x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  set stage [net_driver [upper_net $nearest]]
  set net [upper_net $stage]
  set buffer [odb::dbInst_create $block $sram_buffer_master "[$macro getName]_clock_buffer"]
  $buffer setLocation {*}[$stage getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set macro_net [odb::dbNet_create $block "[$macro getName]_clock"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  puts [format "%s/clk through %s from %s, ahead of %s (%.1f um away)" [$macro getName] [$buffer getName] [$net getName] [$nearest getName] [um $best]]
}
global_connect
detailed_placement

# forwarded pclk
# Each forwarding buffer takes its clock from the leaf net of the pclk register nearest to it,
# so that lkN_pclk leaves as late as the registers that launch and capture the link data.
foreach iterm $forward_pins {
  set buffer [$iterm getInst]
  lassign [$buffer getLocation] buffer_x buffer_y
  set best ""
  foreach pin [all_registers -clock_pins -clock [get_clocks [regsub {.*u_lk(\d)_pclk.*} [$buffer getName] {pclk\1}]]] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  set net [[$nearest findITerm CLK] getNet]
  $iterm connect $net
  $buffer setDoNotTouch 1
  puts "[$buffer getName] on [$net getName], beside [$nearest getName]"
}

# timing behind the tree
# The east port budgets follow the mean clock arrival, so the constraints are read again once
# the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_figures slow

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
write_hold_buffers $out_dir/hold_buffers.tsv

estimate_parasitics -placement
check_macros
check_supplies
check_unconstrained
report_clock_figures slow
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage
