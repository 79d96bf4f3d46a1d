set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set clock_name $::env(LEAVES_CLOCK)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    error "no parasitics at $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Leaf nets are the nets that drive register clock pins. An ECO copy is named after its
# original, so each copy's original leaf is found by name.
proc leaf_class {driver} {
  set name [$driver getName]
  if {[regexp {^eco1_u_port[01]_spare[01]_slice[0-3]_(.*)$} $name -> original]} {
    return [list spare_copy $original]
  }
  if {[string match eco1_clkbuf_leaf_* $name]} {
    return [list ready_copy {}]
  }
  if {[string match eco1_* $name]} {
    return [list eco_other {}]
  }
  return [list released {}]
}

set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clock_name ni $names} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] [list $inst [get_property $pin arrival_max_rise]]
}

set rows {}
set leaf_mean [dict create]
dict for {net_name entries} $leaves {
  set net [$block findNet $net_name]
  set driver [driver_of $net]
  set arrivals [lmap entry $entries {lindex $entry 1}]
  set xs {}
  set ys {}
  foreach entry $entries {
    lassign [[lindex $entry 0] getLocation] x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$driver eq "NULL"} {
    set driver_name "(port)"
    set master "-"
    set class released
    set original {}
    set parent_loads 0
  } else {
    set driver_name [$driver getName]
    set master [[$driver getMaster] getName]
    lassign [leaf_class $driver] class original
    set parent_loads 0
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set parent_loads [expr {[llength [[$input getNet] getITerms]] - 1}]
    }
  }
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  dict set leaf_mean $driver_name $mean
  lappend rows [list $net_name $driver_name $master $class $original [llength $entries] $span $parent_loads \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

set out [open $::env(LEAVES_OUT) w]
puts $out "leaf_net\tdriver\tcell\tclass\toriginal\tloads\tspan_um\tparent_loads\tarrival_min\tarrival_max\tarrival_mean\toriginal_mean"
foreach row [lsort -real -index 9 $rows] {
  set original [lindex $row 4]
  set original_mean [expr {$original ne "" && [dict exists $leaf_mean $original] ? [format %.1f [dict get $leaf_mean $original]] : "-"}]
  puts $out [join [list {*}[lrange $row 0 5] [format %.1f [lindex $row 6]] [lindex $row 7] \
    {*}[lmap value [lrange $row 8 10] {format %.1f $value}] $original_mean] \t]
}
close $out

# summary by class
set all {}
foreach row $rows {
  lappend all [lindex $row 8] [lindex $row 9]
}
puts [format "leaves of %s, mode %s, corner %s, parasitics %s: %d leaves, registers %.1f to %.1f ps" \
  $clock_name $mode $corner $parasitics [llength $rows] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
foreach class {released spare_copy ready_copy eco_other} {
  set minimum {}
  set maximum {}
  set count 0
  foreach row $rows {
    if {[lindex $row 3] eq $class} {
      lappend minimum [lindex $row 8]
      lappend maximum [lindex $row 9]
      incr count
    }
  }
  if {$count} {
    puts [format "  %-11s %4d leaves, registers %.1f to %.1f ps" $class $count \
      [tcl::mathfunc::min {*}$minimum] [tcl::mathfunc::max {*}$maximum]]
  }
}
