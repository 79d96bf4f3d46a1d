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
# A macro's clock pin lies at the far end of its pin edge, some 60 to 90 um from the logic, and
# takes 25 fF, so a buffer in the band that drives it directly loses about 60 ps in the wire.
# Each macro therefore gets two buffers: a feed buffer beside a tree buffer, which drives the long
# wire, and a pin buffer beside the clock pin. The feed is taken from the tree stage whose
# arrival brings the pin closest to $sram_clock_lead ahead of the registers that drive the
# macro, measured on the estimated wires, so that its 50 ps of hold is met without delay chains.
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

# the tree stages above a leaf buffer, leaf net first, up to the core clock mux
proc tree_stages {leaf} {
  set stages {}
  set inst $leaf
  while {[on_core_tree $inst] && ![string match *u_clk_mux* [$inst getName]]} {
    lappend stages [list [[$inst findITerm Y] getNet] $inst]
    set inst [net_driver [upper_net $inst]]
  }
  return $stages
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# mean clock arrival of the registers that drive a macro's inputs
proc driver_latency {macro} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction==input"] {
    if {[get_property $pin name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set latencies {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      lappend latencies [get_property $clock_pin arrival_max_rise]
    }
  }
  if {![llength $latencies]} {
    error "no register drives [$macro getName]"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set feeds {}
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
  set target [expr {[driver_latency $macro] - $sram_clock_lead}]
  set stages [tree_stages $nearest]

  set feed [odb::dbInst_create $block $sram_buffer_master "[$macro getName]_clock_feed"]
  set feed_net [odb::dbNet_create $block "[$macro getName]_clock_feed_net"]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  set pin_buffer [odb::dbInst_create $block $sram_buffer_master "[$macro getName]_clock_buffer"]
  [$pin_buffer findITerm A] connect $feed_net
  set macro_net [odb::dbNet_create $block "[$macro getName]_clock"]
  $macro_net setSigType CLOCK
  [$pin_buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  # the pin buffer stands in the pin channel, two sites out from the macro's edge
  $pin_buffer setLocation [expr {[$pin_box xMin] - 2 * $site_width - [[$pin_buffer getMaster] getWidth]}] [$pin_box yMin]
  $pin_buffer setPlacementStatus PLACED

  # start two stages above the leaf and move by one stage while that brings the pin nearer
  set level [expr {min(2, [llength $stages] - 1)}]
  set tried [dict create]
  while {![dict exists $tried $level]} {
    lassign [lindex $stages $level] net stage
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $net
    $feed setLocation {*}[$stage getLocation]
    $feed setPlacementStatus PLACED
    estimate_parasitics -placement
    set error [expr {[pin_arrival "[$macro getName]/clk"] - $target}]
    dict set tried $level $error
    if {$error > 0 && $level < [llength $stages] - 1} {
      incr level
    } elseif {$error < 0 && $level > 0} {
      incr level -1
    }
  }
  set level [lindex [lsort -real -index 1 [lmap {candidate error} $tried {list $candidate [expr {abs($error)}]}]] 0 0]
  lassign [lindex $stages $level] net stage
  [$feed findITerm A] disconnect
  [$feed findITerm A] connect $net
  $feed setLocation {*}[$stage getLocation]
  lappend feeds [list $macro $target]
  puts [format "%s/clk fed from %s, %d stages above %s, %.1f ps from its target" [$macro getName] [$net getName] $level [$nearest getName] [dict get $tried $level]]
}
estimate_parasitics -placement
foreach feed $feeds {
  lassign $feed macro target
  puts [format "%s/clk at %.1f ps, target %.1f ps" [$macro getName] [pin_arrival "[$macro getName]/clk"] $target]
}

# scan chains by leaf
# The chains were stitched by place before the tree stood, so many hops joined two leaves of the
# tree, and each such hold check carries their skew and the derate of both branches. Each chain
# keeps its flip-flops and ends, and is ordered again with the flip-flops of one leaf net together,
# leaves in the order in which the chain first reached them, so that most hops share their whole
# clock path. Lockup latches are placed again where a chain changes tree.
set stitch_file [file join [file dirname [file dirname $::env(FLOW_IN)]] scan_stitch scan_chains.tsv]
set chain_file [open $stitch_file]
gets $chain_file
set chains [dict create]
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position name
  dict lappend chains $chain $name
}
close $chain_file

set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
set list_file [open $out_dir/scan_chains.tsv w]
puts $list_file "chain\tposition\tinstance\tcell\tclock_root"
set leaf_count 0
set lockups 0
dict for {chain names} $chains {
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan chain $chain: $name is not in the design"
    }
    if {[string match scan_lockup_* $name]} {
      set latch_net [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if {$latch_net ne "NULL"} {
        odb::dbNet_destroy $latch_net
      }
    } else {
      lappend flops $inst
    }
  }
  set net [[[lindex $flops 0] findITerm SI] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail [lindex [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] findITerm A] : [continue]}}] 0]
  if {$tail eq ""} {
    error "scan_out\[$chain\] has no output buffer"
  }

  set groups [dict create]
  foreach inst $flops {
    set clock_pin [$inst findITerm CLK]
    dict lappend groups "[clock_root $clock_pin] [[$clock_pin getNet] getName]" $inst
    [$inst findITerm SI] disconnect
  }
  incr leaf_count [dict size $groups]

  set previous_root ""
  set previous_clock "NULL"
  set position 0
  dict for {key members} $groups {
    set root [lindex $key 0]
    foreach inst $members {
      if {$previous_root ne "" && $root ne $previous_root} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect $previous_clock
        $latch setLocation {*}[$inst getLocation]
        $latch setPlacementStatus PLACED
        set net [output_net $latch Q]
        puts $list_file "$chain\t$position\t[$latch getName]\t$scan_lockup_cell\t$previous_root"
        incr position
        incr lockups
      }
      [$inst findITerm SI] connect $net
      puts $list_file "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$root"
      set net [output_net $inst QN]
      set previous_root $root
      set previous_clock [[$inst findITerm CLK] getNet]
      incr position
    }
  }
  $tail disconnect
  $tail connect $net
}
close $list_file

# nets and buffers that the old order left without a load
set removed 0
set found 1
while {$found} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} {
      continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $drivers] == 1 && [regexp {^(BUF|HB)} [[[lindex $drivers 0] getMaster] getName]]} {
      odb::dbInst_destroy [lindex $drivers 0]
      odb::dbNet_destroy $net
      incr removed
      set found 1
    } elseif {[llength $drivers] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "scan chains ordered by leaf: [dict size $chains] chains over $leaf_count leaf groups, $lockups lockup latches, $removed buffers left without a load removed"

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
# the tree stands, with its wires estimated first so that the mean is that of the built tree.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures slow

repair_timing -setup -setup_margin $setup_margin
repair_hold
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
