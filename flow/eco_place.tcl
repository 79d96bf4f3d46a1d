source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

# ECO 1, placement: the new cells are made legal around the released ones, which stay locked,
# the new clock gates get the clock structure of the transmit registers' gates, and the new
# flip-flops join the scan chains.
load_stage
set block [ord::get_db_block]
set db [ord::get_db]

# pins of every net, to find the nets whose wires must be redone
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
  return $pins
}
set pins_before [net_pins]

set added {}
set change_file [open [file join [file dirname $::env(FLOW_IN)] eco_changes.tsv]]
gets $change_file
while {[gets $change_file line] >= 0} {
  lassign [split $line \t] kind name master
  # the router may give a released cell of the old logic another function and place
  if {$kind in {added resized}} {
    lappend added [$block findInst $name]
  }
}
close $change_file
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
puts "cells added or reused by the netlist change: [llength $added]"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# the one cell that a gate's output drives, besides the gate
proc gated_buffer {gate} {
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm getInst] eq $gate ? [continue] : [$iterm getInst]}
  }]
  if {[llength $loads] != 1} {
    error "[$gate getName] drives [llength $loads] cells, not one buffer"
  }
  return [lindex $loads 0]
}

# Each spare flip-flop starts at the gate of the transmit register's input logic that it feeds,
# which the netlist change leaves where the released logic of that bit stood, so that the read
# data keeps its released span from the banks and only the buffered path to the transmit
# registers crosses the band.
set spares 0
foreach inst $added {
  if {![string match {*g_spare*spare_slice*} [$inst getName]]} {
    continue
  }
  set target ""
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && ![[$load getMaster] isSequential]} {
      set target $load
      break
    }
  }
  if {$target eq ""} {
    error "[$inst getName] feeds no logic"
  }
  lassign [$target getLocation] x y
  $inst setLocation $x $y
  incr spares
}
puts "spare flip-flops started at the logic that they feed: $spares"

# spare clock gates
# Each spare gate copies the gate of the transmit slice that it stands beside: the same cell on
# the same leaf of the clk_sw tree, and a copy of every buffer below it, each at the place of its
# original. A spare bit is clocked by the copy of the leaf buffer that clocks the transmit
# register of its bit, so the spare registers get the clock of the registers that they feed.
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The spare gates of one released net hang on a copy of that net's driver, beside it on the same
# parent net, so that the released net keeps its load. Hung on the released nets themselves, the
# 16 gates and their wires made the registers below those nets up to 39 ps later.
set clock_cells {}
set original_of [dict create]
set feed_nets [dict create]
proc feed_net {model_net} {
  global block clock_cells added feed_nets original_of
  if {[dict exists $feed_nets [$model_net getName]]} {
    return [dict get $feed_nets [$model_net getName]]
  }
  set driver ""
  foreach iterm [$model_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "[$model_net getName] is not driven by a clock buffer"
  }
  set name "eco1_feed_[$driver getName]"
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $out
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  lappend added $copy
  lappend clock_cells $name
  dict set original_of $name [$driver getName]
  dict set feed_nets [$model_net getName] $out
  return $out
}

set spare_clock_nets [dict create]
set spare_models [dict create]
foreach gate [lsort [lmap inst $added {expr {[string match {*g_spare*u_icg} [$inst getName]] ? [$inst getName] : [continue]}}]] {
  if {![regexp {^(u_port[01])\.u_sw_tx\.g_spare\\\[([01])\\\]\.g_slice\\\[([0-3])\\\]} $gate -> port entry slice]} {
    error "unexpected spare gate $gate"
  }
  set model [find_inst "$port.u_sw_tx.g_tx\\\[$slice\\\].u_gate.u_icg"]
  set inst [find_inst $gate]
  $inst swapMaster [$model getMaster]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [feed_net [[$model findITerm CLK] getNet]]
  dict set spare_models [$inst getName] [$model getName]
  lassign [$model getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set gated [[$inst findITerm GCLK] getNet]
  $gated setSigType CLOCK
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
    }
  }

  # copy the buffers level by level, the copy of each model net beside it
  set copy_of [dict create [[[$model findITerm GCLK] getNet] getName] $gated]
  set level [list [[$model findITerm GCLK] getNet]]
  while {[llength $level]} {
    set next_level {}
    foreach model_net $level {
      foreach buffer [buffers_below $model_net] {
        set name "eco1_${port}_spare${entry}_slice${slice}_[$buffer getName]"
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        set out [odb::dbNet_create $block "${name}_net"]
        $out setSigType CLOCK
        [$copy findITerm A] connect [dict get $copy_of [$model_net getName]]
        [$copy findITerm Y] connect $out
        lassign [$buffer getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend added $copy
        lappend clock_cells $name
        dict set original_of $name [$buffer getName]
        set buffer_out [[$buffer findITerm Y] getNet]
        dict set copy_of [$buffer_out getName] $out
        lappend next_level $buffer_out
      }
    }
    set level $next_level
  }
  dict set spare_clock_nets "$port $entry $slice" $copy_of
}
puts "clock buffers copied for the spare gates: [llength $clock_cells]"

# The spare bits of a gate are shared out over the copies of its leaf buffers by place, as many
# to each copy as its original clocks: the spare registers stand at the transmit input logic of
# their bits, and a copy that took the bits of its original's registers spanned twice the
# released leaves and gave 69 ps of clock slew at TT against 60.
set spare_groups [dict create]
foreach inst $added {
  set name [$inst getName]
  if {[regexp {^(u_port[01])\.u_sw_tx\.g_spare\\\[([01])\\\]\.g_slice\\\[([0-3])\\\]\.spare_slice\\\[([0-9]+)\\\](.*)$} $name -> port entry slice bit tail]} {
    dict lappend spare_groups "$port $entry $slice" $inst
  }
}
set spare_clocked 0
dict for {key flops} $spare_groups {
  lassign $key port entry slice
  set copy_of [dict get $spare_clock_nets $key]
  # the leaves of the original tree and what each clocks
  set leaves {}
  dict for {model_net copy_net} $copy_of {
    set flops_on 0
    foreach iterm [[$block findNet $model_net] getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        incr flops_on
      }
    }
    if {$flops_on} {
      lappend leaves [list $copy_net $flops_on]
    }
  }
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int(floor([um $x] / $spare_leaf_column))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
  set first 0
  foreach leaf $leaves {
    lassign $leaf copy_net count
    foreach inst [lrange $ordered $first [expr {$first + $count - 1}]] {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $copy_net
      incr spare_clocked
    }
    incr first $count
  }
  if {$first != [llength $ordered]} {
    error "the leaves of $key clock $first flip-flops, not [llength $ordered]"
  }
}
puts "spare flip-flops shared out over the leaf copies by place: $spare_clocked"

# The copies stand at the middle of what they drive, leaves first, and each spare gate at the
# middle of its buffers, since the spare registers are not where the transmit registers are.
proc middle_of_loads {inst pin} {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}] \
    [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]]
}
foreach name [lreverse $clock_cells] {
  if {[string match eco1_feed_* $name]} {
    continue
  }
  set copy [$block findInst $name]
  $copy setLocation {*}[middle_of_loads $copy Y]
}
foreach inst $added {
  if {[string match {*g_spare*u_icg} [$inst getName]]} {
    $inst setLocation {*}[middle_of_loads $inst GCLK]
  }
}

# clock balance
# The new leaves are matched to their originals by the timer, on placement estimates at the slow
# corner: each spare gate's branch as a whole by delay stages in front of the gate, then each leaf
# copy by its size. The copies of release 1.1 came up to 40 ps ahead of their originals and up to
# 17 ps after them.
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# The new flip-flops of the ready pin's window, below, are off the tree until they join a leaf.
set new_ready {}
foreach inst $added {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match *g_spare* $name]
      && [regexp {^(u_port[01])\.u_sw_tx\.} $name -> port]} {
    lappend new_ready [list $port $inst]
  }
}

foreach entry $new_ready {
  [[lindex $entry 1] findITerm CLK] disconnect
}
estimate_parasitics -placement

proc load_pins {inst} {
  return [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction==input"]
}

proc mean_arrival {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc max_slew {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}

proc drives_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

# A leaf copy takes the buffer size whose arrival at its registers comes nearest its original's.
# No size may give its registers more slew than the original gives its own, or than the tree's
# slew bound where that is more.
proc balance_copies {pass} {
  global block db clock_cells original_of balance_buffers clock_max_slew
  set errors {}
  set resized 0
  foreach name $clock_cells {
    if {![dict exists $original_of $name] || [string match eco1_feed_* $name] || ![drives_registers [$block findInst $name]]} {
      continue
    }
    set copy [$block findInst $name]
    set original [$block findInst [dict get $original_of $name]]
    set target [mean_arrival [load_pins $original]]
    set slew_limit [expr {max($clock_max_slew, [max_slew [load_pins $original]])}]
    set pins [load_pins $copy]
    if {![llength $pins]} {
      continue
    }
    set start [[$copy getMaster] getName]
    set index [lsearch $balance_buffers $start]
    if {$index < 0} {
      error "$name: $start is not among the balance buffers"
    }
    set error [expr {[mean_arrival $pins] - $target}]
    set best [list [expr {abs($error)}] $index $error]
    # early copies step down in size, late ones up, while the arrival comes nearer
    set step [expr {$error < 0 ? -1 : 1}]
    for {set next [expr {$index + $step}]} {$next >= 0 && $next < [llength $balance_buffers]} {incr next $step} {
      $copy swapMaster [$db findMaster [lindex $balance_buffers $next]]
      set error [expr {[mean_arrival $pins] - $target}]
      if {[max_slew $pins] > $slew_limit || abs($error) >= [lindex $best 0]} {
        break
      }
      set best [list [expr {abs($error)}] $next $error]
    }
    $copy swapMaster [$db findMaster [lindex $balance_buffers [lindex $best 1]]]
    if {[lindex $balance_buffers [lindex $best 1]] ne $start} {
      incr resized
    }
    lappend errors [lindex $best 2]
  }
  puts [format "leaf sizes, pass %d: %d leaf copies, %d resized, arrival against the original %.1f to %.1f ps" \
    $pass [llength $errors] $resized [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}
# A spare gate's branch is lighter and shorter than its model's: its gate, buffers and registers
# stand closer together, so with both gates on one net its registers came 20 to 60 ps early. Each
# spare gate therefore takes its clock through as many delay stages as bring the branch's error
# within feed_tolerance of its model's. The error of a branch is the mean over its registers of the
# copy leaf's arrival less its original's, by the timer on placement estimates at the slow corner.
proc gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc branch_leaves {gate} {
  set leaves {}
  set level [list [[$gate findITerm GCLK] getNet]]
  while {[llength $level]} {
    set next_level {}
    foreach net $level {
      foreach buffer [buffers_below $net] {
        if {[drives_registers $buffer]} {
          lappend leaves $buffer
        }
        lappend next_level [[$buffer findITerm Y] getNet]
      }
    }
    set level $next_level
  }
  return $leaves
}

proc branch_error {gate} {
  global block original_of
  set total 0.0
  set count 0
  foreach leaf [branch_leaves $gate] {
    set pins [load_pins $leaf]
    set original [$block findInst [dict get $original_of [$leaf getName]]]
    set total [expr {$total + [llength $pins] * ([mean_arrival $pins] - [mean_arrival [load_pins $original]])}]
    incr count [llength $pins]
  }
  return [expr {$total / $count}]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "leaf [$net getName] has no driver"
}

proc add_delay_stage {gate index} {
  global block db added clock_cells delay_stage_cell
  set name "eco1_delay_[regsub -all {[^A-Za-z0-9]+} [string map {u_sw_tx. {} g_spare spare g_slice slice .u_gate.u_icg {}} [$gate getName]] _]_$index"
  set stage [odb::dbInst_create $block [$db findMaster $delay_stage_cell] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  set clock_pin [$gate findITerm CLK]
  [$stage findITerm A] connect [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $out
  [$stage findITerm Y] connect $out
  $stage setLocation {*}[$gate getLocation]
  $stage setPlacementStatus PLACED
  lappend added $stage
  lappend clock_cells $name
}

estimate_parasitics -placement
set stages [dict create]
for {set round 1} {$round <= $delay_stage_rounds} {incr round} {
  set errors [dict create]
  foreach name [dict keys $spare_models] {
    dict set errors $name [branch_error [$block findInst $name]]
  }
  set behind [dict filter $errors script {name error} {expr {$error < -$feed_tolerance}}]
  puts [format "delay stages, round %d: branch error %.1f to %.1f ps, %d gates early" $round \
    [tcl::mathfunc::min {*}[dict values $errors]] [tcl::mathfunc::max {*}[dict values $errors]] [dict size $behind]]
  if {![dict size $behind]} {
    break
  }
  dict for {name error} $behind {
    dict incr stages $name
    add_delay_stage [$block findInst $name] [dict get $stages $name]
  }
  estimate_parasitics -placement
}
foreach name [lsort [dict keys $spare_models]] {
  puts [format "  %-48s %d delay stages, branch error %+6.1f ps" $name \
    [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}] [branch_error [$block findInst $name]]]
}

balance_copies 1

# The other new flip-flops of sw_tx are those of the ready pin's window. They join released leaves
# near them whose arrival is that of the leaves of the unit's released registers that swN_tx_ready
# reaches and no clock gate drives. Those leaves were set for the pin's window, 400 ps of input
# delay for setup and 0 ps for hold, so the new registers need no more hold delay than the released
# ones. On copies of those leaves, on their parent nets, the new registers of release 1.1 made each
# released leaf below those parents up to 39 ps later.
# the leaves of the ready pin's released registers, which set the arrival that the new ones keep
set ready_leaves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $added_names $name]
      && [regexp {^(u_port[01])\.u_sw_tx\.(.*)$} $name -> port register] && ![gated [$inst findITerm CLK]]
      && [llength [lmap pattern $ready_registers {expr {[string match $pattern $register] ? 1 : [continue]}}]]} {
    dict set ready_leaves $port [[$inst findITerm CLK] getNet] 1
  }
}

# every clk_sw leaf of the port's released flip-flops that no clock gate drives, by the middle of
# its flip-flops
set port_leaves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $added_names $name]
      && [regexp {^(u_port[01])\.} $name -> port] && ![gated [$inst findITerm CLK]]} {
    lassign [$inst getLocation] x y
    dict lappend port_leaves $port [list [[$inst findITerm CLK] getNet] $x $y]
  }
}

proc flop_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr count
    }
  }
  return $count
}

# the leaves' arrivals
estimate_parasitics -placement
set leaf_arrival [dict create]
set leaf_middle [dict create]
dict for {port entries} $port_leaves {
  set places [dict create]
  foreach entry $entries {
    lassign $entry net x y
    dict lappend places $net [list $x $y]
  }
  dict for {net points} $places {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set driver [leaf_driver $net]
    if {[lmap clock [get_property [get_pins [$driver getName]/Y] clocks] {get_name $clock}] ne "clk_sw"} {
      continue
    }
    dict set leaf_middle $port $net [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict set leaf_arrival [$net getName] [mean_arrival [load_pins $driver]]
  }
}
dict for {port leaves} $ready_leaves {
  set values [lmap leaf [dict keys $leaves] {dict get $leaf_arrival [$leaf getName]}]
  set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set ready_mean $port $mean
  puts [format "%s: %d leaves of the ready pin's registers, %.1f to %.1f ps, mean %.1f ps" $port \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# A new flip-flop joins the nearest leaf, by the middle of its flip-flops, whose arrival lies
# between ready_leaf_window before the mean of the ready pin's leaves and a third of it after, since
# the new load makes the leaf later, and which takes at most ready_leaf_new of them and stays within
# the tree's cluster size.
set joined [dict create]
foreach entry $new_ready {
  lassign $entry port inst
  lassign [$inst getLocation] x y
  set best ""
  dict for {leaf middle} [dict get $leaf_middle $port] {
    set offset [expr {[dict get $leaf_arrival [$leaf getName]] - [dict get $ready_mean $port]}]
    set taken [expr {[dict exists $joined [$leaf getName]] ? [dict get $joined [$leaf getName]] : 0}]
    if {$offset < -$ready_leaf_window || $offset > $ready_leaf_window / 3.0
        || $taken >= $ready_leaf_new || [flop_count $leaf] >= $clock_cluster_size} {
      continue
    }
    lassign $middle lx ly
    set distance [um [expr {abs($lx - $x) + abs($ly - $y)}]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    error "[$inst getName]: no leaf near the ready pin's arrival has room"
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  dict incr joined [[lindex $best 1] getName]
}
estimate_parasitics -placement
puts "new flip-flops of the ready pin's window: [llength $new_ready] on [dict size $joined] released leaves"
dict for {leaf count} $joined {
  puts [format "  %-28s +%d, now %d flip-flops, %.1f ps before, %.1f ps after" $leaf $count \
    [flop_count [$block findNet $leaf]] [dict get $leaf_arrival $leaf] [mean_arrival [load_pins [leaf_driver [$block findNet $leaf]]]]]
}

# scan enable
# The new flip-flops and clock gates take scan_en from a tree of their own: a root buffer on the
# pin's net and leaves of at most scan_enable_leaf pins, cut by place. Hung on the released tree
# or on the pin, they took its leaves and the pin's net past the slew limit.
set enable_pins {}
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    set iterm [$inst findITerm SE]
    lassign [$inst getLocation] x y
    lappend enable_pins [list [expr {int(floor([um $x] / $scan_enable_column))}] [um $y] $iterm]
  }
}
set enable_net [[$block findBTerm scan_en] getNet]
set root [odb::dbInst_create $block [$db findMaster $scan_enable_root_cell] eco1_scan_enable_root]
set root_net [odb::dbNet_create $block eco1_scan_enable_root_net]
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $root_net
set ordered [lsort -real -index 1 [lsort -integer -index 0 $enable_pins]]
set enable_leaves 0
set leaf_places {}
for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_leaf} {
  set name "eco1_scan_enable_$enable_leaves"
  set leaf [odb::dbInst_create $block [$db findMaster $scan_enable_leaf_cell] $name]
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  [$leaf findITerm A] connect $root_net
  [$leaf findITerm Y] connect $leaf_net
  set xs {}
  set ys {}
  foreach entry [lrange $ordered $first [expr {$first + $scan_enable_leaf - 1}]] {
    set iterm [lindex $entry 2]
    $iterm disconnect
    $iterm connect $leaf_net
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
  set y [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  lappend leaf_places [list $x $y]
  lappend added $leaf
  incr enable_leaves
}
set x [expr {round([tcl::mathfunc::double [expr [join [lmap place $leaf_places {lindex $place 0}] +]]] / [llength $leaf_places])}]
set y [expr {round([tcl::mathfunc::double [expr [join [lmap place $leaf_places {lindex $place 1}] +]]] / [llength $leaf_places])}]
$root setLocation $x $y
$root setPlacementStatus PLACED
lappend added $root
puts "scan enable of the new cells: [llength $enable_pins] pins on $enable_leaves leaves under one root"

# scan chains
# The new flip-flops of a port are cut by place from west to east into as many groups as its half
# has chains, in sizes that bring the chains to equal length, so that each group stays within a
# narrow column. Within a group the flip-flops of one leaf net of the clock tree follow each other,
# leaves in serpentine order, as the clock tree step orders the released chains. Each group goes
# into the hop of its chain between two flip-flops of its own clock root that it lengthens least,
# so that no chain changes tree for it and the ends at the scan pins stay as they are. The hop's
# released hold buffers stay in front of the group.
set chains [dict create]
set chain_file [open $::env(ECO_CHAINS)]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position name cell root
  if {[$block findInst $name] ne "NULL"} {
    dict lappend chains $chain $name
  }
}
close $chain_file

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

proc distance {a b} {
  lassign [place_of $a] ax ay
  lassign [place_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# a group's flip-flops by leaf, leaves in the serpentine order of their first flip-flop
proc leaf_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [place_of $inst] x y
    set band [expr {int(floor($y / $::scan_band_height))}]
    lappend keyed [list [expr {$band % 2 ? -$x : $x}] $band $inst]
  }
  set leaves [dict create]
  foreach key [lsort -integer -index 1 [lsort -real -index 0 $keyed]] {
    set inst [lindex $key 2]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  return [concat {*}[dict values $leaves]]
}

proc scan_buffer {net name beside} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer_cell] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}[$beside getLocation]
  $buffer setPlacementStatus PLACED
  lappend ::added $buffer
  return $out
}

set list_file [open $out_dir/scan_chains.tsv w]
puts $list_file "chain\tposition\tinstance\tcell\tclock_root"
set stitched 0
set detours {}
foreach port {u_port0 u_port1} {
  set flops {}
  foreach inst $added {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $port.* $name]} {
      lappend flops [list $inst [lindex [place_of $inst] 0]]
    }
  }
  set port_chains {}
  dict for {chain names} $chains {
    set own [llength [lmap name $names {expr {[string match $port.* $name] ? 1 : [continue]}}]]
    if {2 * $own > [llength $names]} {
      lassign [place_of [$block findInst [lindex $names end]]] x y
      lappend port_chains [list $chain $x]
    }
  }
  set port_chains [lsort -real -index 1 $port_chains]
  set ordered [lmap flop [lsort -real -index 1 $flops] {lindex $flop 0}]
  set count [llength $ordered]
  set groups [llength $port_chains]
  puts "$port: $count new flip-flops into $groups chains"

  set total $count
  foreach entry $port_chains {
    incr total [llength [dict get $chains [lindex $entry 0]]]
  }
  set first 0
  for {set group 0} {$group < $groups} {incr group} {
    set chain [lindex $port_chains $group 0]
    set names [dict get $chains $chain]
    set length [expr {$total / $groups + ($group < $total % $groups ? 1 : 0)}]
    set size [expr {$group == $groups - 1 ? $count - $first : max(0, $length - [llength $names])}]
    set members [leaf_order [lrange $ordered $first [expr {$first + $size - 1}]]]
    incr first $size
    if {![llength $members]} {
      continue
    }
    set root [clock_root [[lindex $members 0] findITerm CLK]]

    # the hop between two flip-flops of the group's root that the group lengthens least
    set best {}
    for {set i 0} {$i < [llength $names] - 1} {incr i} {
      set from [$block findInst [lindex $names $i]]
      set to [$block findInst [lindex $names $i+1]]
      if {![string match SDFH* [[$from getMaster] getName]] || ![string match SDFH* [[$to getMaster] getName]]} {
        continue
      }
      if {[clock_root [$from findITerm CLK]] ne $root || [clock_root [$to findITerm CLK]] ne $root} {
        continue
      }
      set detour [expr {[distance $from [lindex $members 0]] + [distance [lindex $members end] $to] - [distance $from $to]}]
      if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $i $to]
      }
    }
    if {$best eq ""} {
      error "chain $chain has no hop on the clock root $root"
    }
    lassign $best detour hop to
    lappend detours $detour

    # The net into the hop's second flip-flop now feeds the group through a buffer beside that
    # flip-flop, and the group's last flip-flop feeds it through a buffer beside itself. The
    # buffers carry the detour, so the flip-flops' outputs, which also drive their functional
    # logic, see one local pin more and no long wire.
    set net [[$to findITerm SI] getNet]
    [$to findITerm SI] disconnect
    set net [scan_buffer $net "eco1_scan_in_${chain}" $to]
    foreach inst $members {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
      incr stitched
    }
    set net [scan_buffer $net "eco1_scan_out_${chain}" [lindex $members end]]
    [$to findITerm SI] connect $net
    dict set chains $chain [concat [lrange $names 0 $hop] [lmap inst $members {$inst getName}] [lrange $names $hop+1 end]]
  }
}
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    set inst [$block findInst $name]
    puts $list_file "$chain\t$position\t$name\t[[$inst getMaster] getName]\t[clock_root [$inst findITerm CLK]]"
    incr position
  }
}
close $list_file
set lengths [lmap names [dict values $chains] {llength $names}]
puts [format "new flip-flops stitched: %d, detour of a group %.0f to %.0f um, chain lengths %d to %d" \
  $stitched [tcl::mathfunc::min {*}$detours] [tcl::mathfunc::max {*}$detours] \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]

# legal places for the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ni {PLACED}} {
    $inst setPlacementStatus PLACED
  }
  lassign [$inst getLocation] x y
  dict set start [$inst getName] [list $x $y]
}
detailed_placement

# a second pass on the legal places, then legal places again for the cells that it resized
estimate_parasitics -placement
balance_copies 2
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the new leaves against their originals, and the clock figures, on placement estimates
estimate_parasitics -placement
set errors {}
foreach name $clock_cells {
  set copy [$block findInst $name]
  set pins [load_pins $copy]
  if {[dict exists $original_of $name] && [llength $pins]} {
    set error [expr {[mean_arrival $pins] - [mean_arrival [load_pins [$block findInst [dict get $original_of $name]]]]}]
    lappend errors $error
    puts [format "clock copy %-52s %-20s %3d loads, %+6.1f ps against %s" $name [[$copy getMaster] getName] \
      [llength $pins] $error [dict get $original_of $name]]
  }
}
puts [format "clock copies after legal placement: arrival against the original %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
report_clock_figures slow
report_clock_figures fast

set moves {}
foreach inst $added {
  lassign [dict get $start [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  lappend moves [um [expr {abs($x - $x0) + abs($y - $y0)}]]
}
set moves [lsort -real $moves]
puts [format "new cells: %d, moved to a legal place by %.1f um on average, %.1f um at most" \
  [llength $moves] [expr {[tcl::mathfunc::double [expr [join $moves +]]] / [llength $moves]}] [lindex $moves end]]

# nets to route again: those that gained or lost a pin here, and those of the cells placed here
set pins_after [net_pins]
set touched [dict create]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set touched_file [open $out_dir/eco_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
puts "nets to route again: [dict size $touched]"

global_connect
check_supplies
save_stage
