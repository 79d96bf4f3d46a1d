source [file join [file dirname [info script]] common.tcl]

load_stage
set block [ord::get_db_block]

# ports in bus order: by name, then by bit
proc bus_order {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -command compare_bus $names]
}

proc compare_bus {a b} {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> base_b bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

# Pins are spread evenly from 'from' to 'to' along one edge, the layers taken in turn.
proc place_run {names edge from to layers} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      east { set location [list $die_width $along] }
      west { set location [list 0 $along] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# the band between the two macro rows
set row_bottom $core_top
set row_top $core_bottom
set pack_east $core_left
set unpack_west $core_right
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {u_port([01])\.u_(pack|unpack)_queue\.u_bank([0-3])} [$inst getName] -> port queue bank]} {
    continue
  }
  set box [$inst getBBox]
  if {$port == 0} {
    set row_bottom [expr {min($row_bottom, [um [$box yMin]])}]
  } else {
    set row_top [expr {max($row_top, [um [$box yMax]])}]
  }
  if {$queue eq "pack"} {
    set pack_east [expr {max($pack_east, [um [$box xMax]])}]
  } else {
    set unpack_west [expr {min($unpack_west, [um [$box xMin]])}]
  }
}
set band_top [expr {$row_bottom - $macro_halo}]
set band_bottom [expr {$row_top + $macro_halo}]

# east: switch ports, each port in its half of the band, transmit side next to the midline
set margin $pin_edge_margin
place_run [concat [bus_order sw0_tx_*] [bus_order sw0_rx_*]] east [expr {$core_middle + $margin}] $band_top $pin_layers_east_west
place_run [lreverse [concat [bus_order sw1_tx_*] [bus_order sw1_rx_*]]] east $band_bottom [expr {$core_middle - $margin}] $pin_layers_east_west
place_pin -pin_name rst_sw_n -layer [lindex $pin_layers_east_west 0] -location [list $die_width $core_middle] -force_to_die_boundary

# west: link ports opposite each port's link interface, clk_sw on the midline
place_run [bus_order lk0_*] west [expr {$core_middle + $margin}] $band_top $pin_layers_east_west
place_run [lreverse [bus_order lk1_*]] west $band_bottom [expr {$core_middle - $margin}] $pin_layers_east_west
place_pin -pin_name clk_sw -layer [lindex $pin_layers_east_west 0] -location [list 0 $core_middle] -force_to_die_boundary

# north: test pins between the packing and unpacking banks of port 0
set test_pins [concat [bus_order scan_in*] scan_clk test_mode scan_en [bus_order scan_out*]]
place_run $test_pins north [expr {$pack_east + $macro_halo}] [expr {$unpack_west - $macro_halo}] $pin_layers_north

foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place on the edge"
  }
}

save_stage
