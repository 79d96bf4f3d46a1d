source [file join [file dirname [info script]] settings.tcl]

set top $::env(TOP)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $::env(THREADS)

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# both corners are loaded in every stage, with the macros' typical view in each
proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
  }
}

proc load_stage {} {
  read_libraries
  read_db $::env(FLOW_IN)

  set ::clock_dividers {}
  foreach pattern $::clock_divider_patterns {
    set found [get_cells -quiet $pattern]
    if {[llength $found] != 1} {
      error "divider $pattern matches [llength $found] cells"
    }
    lappend ::clock_dividers [get_full_name $found]
  }
}

# A constraint that names nothing stops the flow, since it would leave its paths untimed.
proc read_constraints {} {
  foreach sdc $::env(SDC) {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
      error $message
    }
    foreach line [split $text \n] {
      if {[regexp {not found|does nothing|no clock|matches nothing} $line]} {
        error "$sdc: a constraint matches nothing: $line"
      }
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # the kit gives M8 and M9 no resistance, which the supply analysis needs
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
}

# A forwarded clock's output port is the source of its generated clock and has no data check,
# so it is the one kind of endpoint that may stay without a constraint.
proc check_unconstrained {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set listing 0
  set unconstrained {}
  foreach line [split $text \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
      if {$endpoint ni $clock_ports} {
        lappend unconstrained $endpoint
      }
    } else {
      set listing 0
    }
  }
  if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
  }
}

# every macro placed and fixed inside the core, on the manufacturing grid, and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# every supply pin on its net, and each net one connected grid
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

proc save_stage {} {
  global out_dir top
  write_db $out_dir/$top.odb
  write_def $out_dir/$top.def
}

# settings of the router's own, kept with the tools, for the named stage
proc source_hook {stage} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $stage.tcl]
    if {[file exists $hook]} {
      source $hook
    }
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Clock latency of each register clock pin at one corner, midway between early and late, by clock.
# The dividers hang on the root and are left out.
proc clock_latencies {corner} {
  set latencies [dict create]
  foreach clock {clk_sw pclk0 pclk1 scan_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
      continue
    }
    set head "($clock ^) r "
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_full_name [get_cells -of_objects $pin]] in $::clock_dividers} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        dict set latencies $clock [get_full_name $pin] [expr {($early + $late) / 2 - $rise}]
      }
    }
  }
  return $latencies
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}]]
}

# insertion delay and skew of each clock over its registers, the SRAMs apart, and the skew
# between clk_sw and each pclk over the registers of the link interfaces
proc report_clock_figures {corner} {
  set latencies [clock_latencies $corner]
  dict for {clock pins} $latencies {
    set registers {}
    set macros {}
    dict for {pin latency} $pins {
      if {[[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getMaster] isBlock]} {
        lappend macros $latency
      } else {
        lappend registers $latency
      }
    }
    lassign [spread $registers] low high skew
    puts [format "clock %s %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $clock $corner [llength $registers] $low $high $skew]
    if {[llength $macros]} {
      lassign [spread $macros] low high
      puts [format "clock %s %s: %d SRAM clock pins at %.1f to %.1f ps" $clock $corner [llength $macros] $low $high]
    }
  }
  foreach port {0 1} {
    if {![dict exists $latencies pclk$port]} {
      continue
    }
    set transfer {}
    foreach clock [list clk_sw pclk$port] {
      dict for {pin latency} [dict get $latencies $clock] {
        if {[regexp "^u_port$port\\.u_lk_(rx|tx)_if\\." $pin]} {
          lappend transfer $latency
        }
      }
    }
    lassign [spread $transfer] low high skew
    puts [format "transfer registers of port %d %s: %d, %.1f to %.1f ps, skew %.1f ps" $port $corner [llength $transfer] $low $high $skew]
  }
}

# Hold repair names its buffers hold*. Every one in the design is listed with its area, for the
# cell-mix check, and their share of the cell area is printed.
proc write_hold_buffers {file_name} {
  set list_file [open $file_name w]
  puts $list_file "instance\tcell\tarea_um2"
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      puts $list_file [format "%s\t%s\t%.4f" [$inst getName] [$master getName] $area]
      set hold_area [expr {$hold_area + $area}]
    }
  }
  close $list_file
  puts [format "hold buffers: %.1f um2, %.2f%% of %.1f um2 of cells" $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}

# The clock root of a register is found by walking back from its clock pin through buffers,
# inverters and clock gates. Registers of one root share one tree.
proc clock_root {iterm} {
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
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  error "[[$iterm getInst] getName] has no clock"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# hold repair with the delay cells freed for it alone
proc repair_hold {} {
  set delay_cells [get_lib_cells [lmap cell $::hold_delay_cells {string cat */ $cell}]]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $delay_cells
}
