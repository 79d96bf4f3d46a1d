source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]

# cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# fixed outline from the settings
set site [[[ord::get_db] findMaster $hold_buffer_cell] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
if {abs([snap_up $core_height [expr {2 * $row_height}]] - $core_height) > 1e-6
    || abs([snap_up $core_width $site_width] - $core_width) > 1e-6} {
  error "core of $core_width x $core_height um is not on the site and double-row grid"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set core_middle [expr {$core_margin + $core_height / 2}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros by master and instance name
set banks [dict create]
set boundaries [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x64" && [regexp {u_port([01])\.u_(pack|unpack)_queue\.u_bank([0-3])} $name -> port queue bank]} {
    dict set banks $port $queue $bank $inst
  } elseif {$master_name eq "fakeram7_64x28" && [regexp {u_port([01])\.u_(ob|ib)_boundary} $name -> port path]} {
    dict set boundaries $port $path $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master_name) has no place in the floorplan"
  }
}
foreach port {0 1} {
  foreach queue {pack unpack} {
    foreach bank {0 1 2 3} {
      if {![dict exists $banks $port $queue $bank]} {
        error "no u_port$port.u_${queue}_queue.u_bank$bank"
      }
    }
  }
  foreach path {ob ib} {
    if {![dict exists $boundaries $port $path]} {
      error "no u_port$port.u_${path}_boundary macro"
    }
  }
}

# Each macro has its pins on its west edge. The channel in front of them takes the pins' wires
# on a share of the vertical M3 and M5 tracks, and a column of hold buffers for every input.
proc pin_channel {master} {
  global channel_track_share hold_buffers_per_input hold_buffer_cell channel_cell_density macro_halo site_width
  set tech [[ord::get_db] getTech]
  set tracks_per_um [expr {1.0 / [um [[$tech findLayer M3] getPitch]] + 1.0 / [um [[$tech findLayer M5] getPitch]]}]
  set signals 0
  set inputs 0
  foreach term [$master getMTerms] {
    set type [$term getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    incr signals
    if {$type ne "CLOCK" && [$term getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set buffer [[ord::get_db] findMaster $hold_buffer_cell]
  set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  set wires [expr {$signals / ($channel_track_share * $tracks_per_um)}]
  set buffers [expr {$hold_buffers_per_input * $inputs * $buffer_area / ($channel_cell_density * [um [$master getHeight]])}]
  return [snap_up [expr {$wires + $buffers + 2 * $macro_halo}] $site_width]
}

# place_macro puts the pins on tracks, which can move a macro past the core edge by part of a
# track; it then goes back inside by whole M4 pitches, so that its pins stay on track
proc place_inside {inst x y orient} {
  global core_left core_bottom core_right core_top
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set pitch [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
  set box [$inst getBBox]
  set dx 0.0
  set dy 0.0
  if {[um [$box xMax]] > $core_right} {
    set dx [expr {-[snap_up [expr {[um [$box xMax]] - $core_right}] $pitch]}]
  } elseif {[um [$box xMin]] < $core_left} {
    set dx [snap_up [expr {$core_left - [um [$box xMin]]}] $pitch]
  }
  if {[um [$box yMax]] > $core_top} {
    set dy [expr {-[snap_up [expr {[um [$box yMax]] - $core_top}] $pitch]}]
  } elseif {[um [$box yMin]] < $core_bottom} {
    set dy [snap_up [expr {$core_bottom - [um [$box yMin]]}] $pitch]
  }
  if {$dx != 0.0 || $dy != 0.0} {
    lassign [$inst getLocation] placed_x placed_y
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list [expr {[um $placed_x] + $dx}] [expr {[um $placed_y] + $dy}]]
  }
}

set bank_master [[dict get $banks 0 pack 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set bank_channel [pin_channel $bank_master]
set row_length [expr {8 * ($bank_width + $bank_channel)}]
if {$row_length > $core_width} {
  error [format "macro row of %.2f um does not fit the core width of %.2f um" $row_length $core_width]
}

# Port 0's row is flush with the north edge, port 1's with the south edge and mirrored, so
# both rows show their pins to the west. Packing banks go west, unpacking banks east.
set channel_boxes {}
foreach port {0 1} {
  if {$port == 0} {
    set y [expr {$core_top - $bank_height}]
    set orient R0
  } else {
    set y $core_bottom
    set orient MX
  }
  foreach bank {0 1 2 3} {
    set pack_x [expr {$core_left + $bank_channel + $bank * ($bank_width + $bank_channel)}]
    set unpack_x [expr {$core_right - $bank_width - (3 - $bank) * ($bank_width + $bank_channel)}]
    foreach queue {pack unpack} x [list $pack_x $unpack_x] {
      set inst [dict get $banks $port $queue $bank]
      place_inside $inst $x $y $orient
      set placed_x [um [lindex [$inst getLocation] 0]]
      set placed_y [um [lindex [$inst getLocation] 1]]
      lappend channel_boxes [list [expr {$placed_x - $bank_channel + $macro_halo}] $placed_y \
        [expr {$placed_x - $macro_halo}] [expr {$placed_y + $bank_height}]]
    }
  }
}

# Each boundary store sits in the middle of its port's half of the band: the outbound one
# in the west half beside the outbound path, the inbound one in the east half.
set store_master [[dict get $boundaries 0 ob] getMaster]
set store_width [um [$store_master getWidth]]
set store_height [um [$store_master getHeight]]
set store_channel [pin_channel $store_master]
set band_half [expr {$core_height / 2 - $bank_height}]
foreach port {0 1} {
  if {$port == 0} {
    set y [expr {$core_middle + ($band_half - $store_height) / 2}]
    set orient R0
  } else {
    set y [expr {$core_middle - ($band_half + $store_height) / 2}]
    set orient MX
  }
  foreach path {ob ib} share {0.25 0.75} {
    set inst [dict get $boundaries $port $path]
    set x [expr {$core_left + $share * $core_width - $store_width / 2}]
    place_inside $inst $x $y $orient
    set placed_x [um [lindex [$inst getLocation] 0]]
    set placed_y [um [lindex [$inst getLocation] 1]]
    lappend channel_boxes [list [expr {$placed_x - $store_channel + $macro_halo}] $placed_y \
      [expr {$placed_x - $macro_halo}] [expr {$placed_y + $store_height}]]
  }
}

# keep-outs: rows end a halo short of every macro, and the pin channels are kept for the
# macros' own wires and hold buffers, so global placement leaves them empty
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}

set report [open $out_dir/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "start_utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "bank_channel_um %.3f" $bank_channel]
puts $report [format "store_channel_um %.3f" $store_channel]
puts $report [format "middle_gap_um %.3f" [expr {$core_width - $row_length}]]
puts $report [format "band_height_um %.3f" [expr {$core_height - 2 * $bank_height}]]
close $report

save_stage
