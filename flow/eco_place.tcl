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

# A copy of a released leaf that drives the registers of the ready pin's window is one size up
# from its original, which left those registers 41 ps late against the port registers' mean.
proc copy_master {buffer} {
  set master [$buffer getMaster]
  set drives_flops 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set drives_flops 1
    }
  }
  set index [lsearch $::clock_buffers [$master getName]]
  if {$drives_flops && $index >= 0 && $index < [llength $::clock_buffers] - 1} {
    return [[ord::get_db] findMaster [lindex $::clock_buffers $index+1]]
  }
  return $master
}

set clock_cells {}
set spare_clock_nets [dict create]
foreach gate [lsort [lmap inst $added {expr {[string match {*g_spare*u_icg} [$inst getName]] ? [$inst getName] : [continue]}}]] {
  if {![regexp {^(u_port[01])\.u_sw_tx\.g_spare\\\[([01])\\\]\.g_slice\\\[([0-3])\\\]} $gate -> port entry slice]} {
    error "unexpected spare gate $gate"
  }
  set model [find_inst "$port.u_sw_tx.g_tx\\\[$slice\\\].u_gate.u_icg"]
  set inst [find_inst $gate]
  $inst swapMaster [$model getMaster]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [[$model findITerm CLK] getNet]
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

# a leaf copy whose registers still span more than spare_leaf_span goes one size up
set upsized 0
foreach name $clock_cells {
  set copy [$block findInst $name]
  set xs {}
  set ys {}
  set flops_on 0
  foreach iterm [[[$copy findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr flops_on
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  if {!$flops_on} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [lsearch $clock_buffers [[$copy getMaster] getName]]
  if {$span > $spare_leaf_span && $index >= 0 && $index < [llength $clock_buffers] - 1} {
    $copy swapMaster [$db findMaster [lindex $clock_buffers $index+1]]
    incr upsized
  }
}
puts "leaf copies one size up for a span over $spare_leaf_span um: $upsized"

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
  set copy [$block findInst $name]
  $copy setLocation {*}[middle_of_loads $copy Y]
}
foreach inst $added {
  if {[string match {*g_spare*u_icg} [$inst getName]]} {
    $inst setLocation {*}[middle_of_loads $inst GCLK]
  }
}

# The other new flip-flops of sw_tx take the leaf of the nearest released flip-flop of the unit
# that swN_tx_ready reaches and no clock gate drives. Those leaves were set for the pin's window,
# 400 ps of input delay for setup and 0 ps for hold, so the new registers that the pin reaches
# need no more hold delay than the released ones. The netlist change may hang them on any net of
# the clk_sw tree, the early leaf of the transmit gates among them.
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

set released_flops [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $added_names $name]
      && [regexp {^(u_port[01])\.u_sw_tx\.(.*)$} $name -> port register] && ![gated [$inst findITerm CLK]]
      && [llength [lmap pattern $ready_registers {expr {[string match $pattern $register] ? 1 : [continue]}}]]} {
    dict lappend released_flops $port $inst
  }
}
set moved_clocks 0
set leaf_groups [dict create]
foreach inst $added {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match *g_spare* $name]
      || ![regexp {^(u_port[01])\.u_sw_tx\.} $name -> port]} {
    continue
  }
  set best ""
  foreach candidate [dict get $released_flops $port] {
    set distance [expr {[um [expr {abs([lindex [$candidate getLocation] 0] - [lindex [$inst getLocation] 0])
      + abs([lindex [$candidate getLocation] 1] - [lindex [$inst getLocation] 1])}]]}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $candidate]
    }
  }
  dict lappend leaf_groups [[[lindex $best 1] findITerm CLK] getNet] $inst
}

# Each such leaf gets a copy of its buffer, on the same parent net, for the new flip-flops alone,
# so that the released leaves keep their load and their registers their clock.
set leaf_copies 0
dict for {leaf all_flops} $leaf_groups {
 for {set first 0} {$first < [llength $all_flops]} {incr first $ready_leaf_size} {
  set flops [lrange $all_flops $first [expr {$first + $ready_leaf_size - 1}]]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "leaf [$leaf getName] is not driven by a clock buffer"
  }
  set name "eco1_clkbuf_leaf_$leaf_copies"
  set copy [odb::dbInst_create $block [copy_master $driver] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $out
  foreach flop $flops {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $out
    incr moved_clocks
  }
  $copy setLocation {*}[middle_of_loads $copy Y]
  $copy setPlacementStatus PLACED
  lappend added $copy
  lappend clock_cells $name
  incr leaf_copies
 }
}
puts "new flip-flops of sw_tx on copies of the leaves of released flip-flops: $moved_clocks, leaf copies: $leaf_copies"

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
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
