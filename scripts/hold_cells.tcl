set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# one corner a session, with the SDC read after the parasitics, as sign-off's timing reads them
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {![file exists $::env(CHECK_SPEF)]} {
  error "no parasitics at $::env(CHECK_SPEF)"
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_list {file_name} {
  set names {}
  set handle [open $file_name]
  gets $handle header
  if {[lindex [split $header \t] 0] ne "instance"} {
    error "$file_name: unexpected header $header"
  }
  while {[gets $handle line] >= 0} {
    if {$line eq ""} {
      continue
    }
    dict set names [string map {\\ {}} [lindex [split $line \t] 0]] 1
  }
  close $handle
  if {![dict size $names]} {
    error "$file_name lists no cells"
  }
  return $names
}

set hold_cells [read_list $::env(HOLD_LIST)]
set base_cells {}
if {[info exists ::env(HOLD_BASE_LIST)] && $::env(HOLD_BASE_LIST) ne ""} {
  set base_cells [read_list $::env(HOLD_BASE_LIST)]
}

proc is_hold {inst} {
  dict exists $::hold_cells [$inst getName]
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the pins that a chain of hold cells ends at, and the driver that it starts from
proc chain_ends {inst} {
  set ends {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set net [[signal_output $current] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend todo [$iterm getInst]
      } else {
        lappend ends [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list port $bterm]
    }
  }
  return $ends
}

proc chain_start {inst} {
  set current $inst
  while 1 {
    set net [[signal_input $current] getNet]
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    if {![is_hold $driver]} {
      return [list cell [$driver getName]]
    }
    set current $driver
  }
}

proc port_group {port} {
  if {[regexp {^(sw[01])_(rx_data|rx_valid|rx_last|tx_ready|tx_credit)} $port -> side group]} {
    return "${side}_$group"
  }
  if {[regexp {^(lk[01])_} $port -> side]} {
    return "${side}"
  }
  return "test and reset"
}

# kind of a hold cell, from where its chain starts and ends and what its worst hold path joins
proc hold_kind {inst} {
  if {[dict size $::base_cells] && ![dict exists $::base_cells [$inst getName]]} {
    return "ECO 1's own"
  }
  foreach entry [chain_ends $inst] {
    lassign $entry type end
    if {$type eq "port"} {
      return "outputs"
    }
    set master [[$end getInst] getMaster]
    if {[$master isBlock]} {
      return "SRAM inputs"
    }
    if {[[$end getMTerm] getName] eq "SI" || [string match scan_lockup_* [[$end getInst] getName]]} {
      return "scan hops"
    }
  }
  lassign [chain_start $inst] kind name
  if {$kind eq "port"} {
    if {[string match sw* $name]} {
      return "east inputs: [port_group $name]"
    }
    return "inputs: [port_group $name]"
  }
  set pins {}
  foreach entry [chain_ends $inst] {
    lassign $entry type end
    lappend pins "[[$end getInst] getName]/[[$end getMTerm] getName]"
  }
  return [list timed $pins]
}

# a cell behind logic takes its kind from the worst hold path to the pins that its chain ends at,
# found for all such pins in one search
proc path_kind {path} {
  set start_name [get_full_name [get_property $path startpoint]]
  if {[get_ports -quiet $start_name] ne ""} {
    if {[string match sw* $start_name]} {
      return "east inputs: [port_group $start_name]"
    }
    return "inputs: [port_group $start_name]"
  }
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  if {$launch ne $capture && ([string match pclk* $launch] || [string match pclk* $capture])} {
    return "link capture ($launch to $capture)"
  }
  return "register to register ($capture)"
}

proc arc_delay {inst side} {
  set name [$inst getName]
  set edges [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  set delays {}
  foreach edge $edges {
    foreach transition {rise fall} {
      lappend delays [get_property $edge delay_${side}_$transition]
    }
  }
  if {$side eq "max"} {
    return [tcl::mathfunc::max {*}$delays]
  }
  return [tcl::mathfunc::min {*}$delays]
}

proc area_of {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# every hold cell with its kind, cell, area and delay at this corner
set out [open $::env(HOLD_OUT) w]
puts $out "instance\tkind\tcell\tarea_um2\tdelay_min_ps\tdelay_max_ps"
set counts {}
set areas {}
set missing 0
set kinds {}
set deferred {}
foreach name [lsort [dict keys $hold_cells]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set kind [hold_kind $inst]
  if {[lindex $kind 0] eq "timed"} {
    dict set deferred $name [lindex $kind 1]
  } else {
    dict set kinds $name $kind
  }
}
set end_pins [lsort -unique [concat {*}[dict values $deferred]]]
set pin_objects {}
foreach pin $end_pins {
  dict set pin_objects $pin [get_pins $pin]
}
set worst_path {}
if {[llength $end_pins]} {
  foreach path [find_timing_paths -to [dict values $pin_objects] -path_delay min -endpoint_path_count 1 \
      -group_path_count [expr {10 * [llength $end_pins]}]] {
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    if {![dict exists $worst_path $end] || $slack < [lindex [dict get $worst_path $end] 0]} {
      dict set worst_path $end [list $slack [path_kind $path]]
    }
  }
}
dict for {name pins} $deferred {
  set best ""
  foreach pin $pins {
    set object [dict get $pin_objects $pin]
    if {[dict exists $worst_path $object]} {
      lassign [dict get $worst_path $object] slack kind
      if {$best eq "" || $slack < [lindex $best 0]} {
        set best [list $slack $kind]
      }
    }
  }
  if {$best eq ""} {
    # an end pin that the search by pin missed: the worst hold path through the cell itself
    set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
      dict set kinds $name "not timed in $mode"
    } else {
      dict set kinds $name [path_kind $path]
    }
  } else {
    dict set kinds $name [lindex $best 1]
  }
}

foreach name [lsort [dict keys $kinds]] {
  set inst [$block findInst $name]
  set kind [dict get $kinds $name]
  set area [area_of $inst]
  set early [arc_delay $inst min]
  set late [arc_delay $inst max]
  puts $out [format "%s\t%s\t%s\t%.4f\t%.2f\t%.2f" $name $kind [[$inst getMaster] getName] $area $early $late]
  dict incr counts $kind
  if {![dict exists $areas $kind]} {
    dict set areas $kind 0.0
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
close $out
if {$missing} {
  error "$missing listed hold cells are not in the layout"
}

puts "hold and delay cells of $mode at $corner, by kind"
set total 0
set total_area 0.0
foreach kind [lsort [dict keys $counts]] {
  puts [format "  %-44s %6d cells %9.2f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  incr total [dict get $counts $kind]
  set total_area [expr {$total_area + [dict get $areas $kind]}]
}
puts [format "  %-44s %6d cells %9.2f um2" all $total $total_area]

# the east pin groups: worst setup and hold from the pins, and the hold cells on each pin's
# worst hold path with their delay at this corner
proc hold_cells_on {path} {
  set sum 0.0
  set count 0
  foreach pin [[$path path] pins] {
    set cell [get_cells -of_objects $pin -quiet]
    if {$cell eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $::hold_cells $name]} {
      incr count
      set sum [expr {$sum + [arc_delay [$::block findInst $name] min]}]
    }
  }
  list $count $sum
}

puts "east pin groups of $mode at $corner"
puts [format "  %-14s %5s %10s %10s %12s %12s %12s" group pins setup_ps hold_ps cells_on_path delay_max_ps delay_mean_ps]
foreach side {sw0 sw1} {
  foreach group {rx_data rx_valid rx_last tx_ready tx_credit} {
    set ports [get_ports -quiet ${side}_${group}*]
    if {![llength $ports]} {
      error "no port matches ${side}_${group}*"
    }
    set setup ""
    set hold ""
    set delays {}
    set cells 0
    foreach port $ports {
      # a search leaves the paths of the one before it invalid, so each is read at once
      set late [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
      if {$late eq ""} {
        error "no timed setup path from [get_full_name $port]"
      }
      set slack [get_property $late slack]
      if {$setup eq "" || $slack < $setup} {
        set setup $slack
      }
      set early [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
      if {$early eq ""} {
        error "no timed hold path from [get_full_name $port]"
      }
      set slack [get_property $early slack]
      if {$hold eq "" || $slack < $hold} {
        set hold $slack
      }
      lassign [hold_cells_on $early] count sum
      incr cells $count
      lappend delays $sum
    }
    puts [format "  %-14s %5d %10.1f %10.1f %12d %12.1f %12.1f" ${side}_$group [llength $ports] $setup $hold $cells \
      [tcl::mathfunc::max {*}$delays] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]]
  }
}
