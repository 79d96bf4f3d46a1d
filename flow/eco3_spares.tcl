source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco3_settings.tcl]

# ECO 3: spare cells in free sites of the ECO 2 layout. Every start cell keeps its place, fill is
# taken out here and put back by the final stage.
load_stage
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# standard cells and registers of the start layout
set cells {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] eq $tap_cell} {
    continue
  }
  lappend cells $inst
  if {[$master isSequential]} {
    lappend registers $inst
  }
}
puts "start layout: [llength $cells] standard cells, [llength $registers] registers"

# The root of a register's clock through buffers and inverters, or "" behind a clock gate. The
# root that most registers share is the clk_sw tree, and a spare flip-flop takes the leaf of the
# nearest register on it, never a gated or early branch.
proc ungated_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return ""
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

set roots [dict create]
set register_roots [dict create]
foreach register $registers {
  set clock_pin [$register findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match *DF* [[$register getMaster] getName]]
      || [matches_any [$register getName] $spare_clock_skip]} {
    continue
  }
  set root [ungated_root $clock_pin]
  if {$root ne ""} {
    dict incr roots $root
    dict set register_roots $register $root
  }
}
set tree_root ""
dict for {root count} $roots {
  if {$tree_root eq "" || $count > [dict get $roots $tree_root]} {
    set tree_root $root
  }
}
set clock_candidates {}
dict for {register root} $register_roots {
  if {$root eq $tree_root} {
    lappend clock_candidates $register
  }
}
puts "spare clock: [llength $clock_candidates] registers on the ungated tree from $tree_root"

# clusters on the tile grid, at the centroid of each tile's cells
set core [$block getCoreArea]
set columns [expr {int(ceil([um [$core dx]] / $spare_tile_width))}]
set rows [expr {int(ceil([um [$core dy]] / $spare_tile_height))}]
set tile_dx [expr {double([$core dx]) / $columns}]
set tile_dy [expr {double([$core dy]) / $rows}]
set tiles [dict create]
foreach inst $cells {
  lassign [center $inst] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_dx))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_dy))}]
  dict lappend tiles "$column $row" [list $x $y]
}
set clusters {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  set points [dict get $tiles $key]
  if {[llength $points] < $spare_tile_min_cells} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend clusters [list "tile $key" [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
puts "tiles: $columns x $rows of [format %.1f [um $tile_dx]] x [format %.1f [um $tile_dy]] um, [llength $clusters] with $spare_tile_min_cells cells or more"

# one more cluster at each control unit
foreach pattern $spare_control_units {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst $registers {
    set name [$inst getName]
    if {![string match $pattern $name] || [matches_any $name $spare_control_skip]} {
      continue
    }
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} {
    error "control unit $pattern has no register"
  }
  lappend clusters [list "control $pattern" [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
puts "clusters: [llength $clusters]"

# Start cells are locked while the spares are legalized, so that only spares take sites.
set held {}
foreach inst [$block getInsts] {
  lappend held $inst [$inst getPlacementStatus] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set spares {}
set clock_choices {}
set tie_nets {}
set clock_nets [dict create]
set index 0
foreach cluster $clusters {
  lassign $cluster origin x y
  set prefix spare_$index
  set inputs {}
  set members {}
  set clock_pins {}
  foreach {kind cell count} $spare_cluster {
    set master [$db findMaster $cell$spare_flavour]
    if {$master eq "NULL"} {
      error "no cell $cell$spare_flavour"
    }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind$i]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend clock_pins $iterm
        } else {
          lappend inputs $iterm
        }
      }
    }
  }

  # The clock of the nearest ungated clk_sw flip-flop within reach whose leaf has no spare yet,
  # so that a later fix needs no new clock wire and no leaf takes more than one short stub.
  # Without one the cluster keeps no flip-flop.
  foreach iterm $clock_pins {
    set inst [$iterm getInst]
    set best ""
    set best_distance 0
    foreach register $clock_candidates {
      lassign [center $register] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      set net [[$register findITerm CLK] getNet]
      if {$distance > [dbu $spare_clock_reach] || [dict exists $clock_nets [$net getName]]} {
        continue
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $register
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set members [lsearch -all -inline -not -exact $members $inst]
      set inputs [lmap input $inputs {if {[$input getInst] eq $inst} continue; set input}]
      puts "cluster $index ($origin): no free ungated leaf within $spare_clock_reach um, no flip-flop"
      odb::dbInst_destroy $inst
      continue
    }
    set clock_net [[$best findITerm CLK] getNet]
    $iterm connect $clock_net
    dict set clock_nets [$clock_net getName] 1
    lappend clock_choices [list [$inst getName] [$clock_net getName] [$best getName] [format %.1f [um $best_distance]]]
  }

  # inputs on tie cells of the cluster
  set tie_master [$db findMaster $spare_tie_cell$spare_flavour]
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$tie_index]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend members $tie
    set net [odb::dbNet_create $block ${prefix}_low$tie_index]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend tie_nets [$net getName]
    incr tie_index
  }
  foreach inst $members {
    lappend spares [list $index $origin $x $y $inst]
  }
  incr index
}
global_connect

detailed_placement
foreach {inst status location} $held {
  if {[$inst getLocation] ne $location} {
    error "start cell [$inst getName] moved"
  }
  $inst setPlacementStatus $status
}
check_placement -verbose

# spares under dont_touch, so that no later repair takes them
set area 0.0
set displacement 0
foreach spare $spares {
  lassign $spare index origin x y inst
  $inst setDoNotTouch 1
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  lassign [center $inst] cx cy
  set displacement [expr {max($displacement, abs($cx - $x) + abs($cy - $y))}]
}
puts [format "spare cells: %d in %d clusters, %.2f um2, furthest %.1f um from its cluster's point" \
  [llength $spares] [llength $clusters] $area [um $displacement]]

set list_file [open $out_dir/spare_cells.tsv w]
puts $list_file "cluster\torigin\tx_um\ty_um\tinstance\tcell"
foreach spare $spares {
  lassign $spare index origin x y inst
  lassign [center $inst] cx cy
  puts $list_file [join [list $index $origin [format %.2f [um $cx]] [format %.2f [um $cy]] [$inst getName] [[$inst getMaster] getName]] \t]
}
close $list_file

set list_file [open $out_dir/spare_clocks.tsv w]
puts $list_file "flop\tclock_net\tnearest_register\tdistance_um"
foreach choice $clock_choices {
  puts $list_file [join $choice \t]
}
close $list_file

set touched_file [open $out_dir/eco_touched_nets.txt w]
puts $touched_file [join [concat $tie_nets [dict keys $clock_nets]] \n]
close $touched_file
puts "nets to route: [llength $tie_nets] tie nets, [dict size $clock_nets] clock nets"

save_stage
