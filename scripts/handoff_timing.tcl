set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc clocks_at {port_name} {
  return [lmap clock [all_clocks] {
    expr {$port_name in [lmap source [get_property $clock sources] {get_full_name $source}] ? [get_name $clock] : [continue]}
  }]
}

# A forwarded pclk is compared by the latency of the clock defined on its pin, from that clock's
# own edge.
proc pin_latency {port_name edge side} {
  set own [clocks_at $port_name]
  set found {}
  set pin [sta::get_port_pin_error port [get_ports $port_name]]
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark] || $clock ni $own} {
      continue
    }
    set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    lappend found [sta::time_sta_ui [expr {[$path arrival] - $launch}]]
  }
  $paths finish
  if {![llength $found]} {
    error "no clock arrives at $port_name"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# the view, as one instance under a top with the block's own ports
proc write_wrapper {netlist top} {
  set channel [open $netlist]
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      lappend declarations [string trim $line]
    } elseif {[llength $declarations] && [string trim $line] ne ""} {
      break
    }
  }
  close $channel
  set ports [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
  set file_name $::env(CHECK_WORK)/${top}_view_$::env(CHECK_MODE)_$::env(CHECK_CORNER).v
  set wrapper [open $file_name w]
  puts $wrapper "module ${top}_view ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $wrapper "  $declaration"
  }
  puts $wrapper "  $top u_block ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  return $file_name
}

# Constraints of the view under that top: the clocks at the pins, with each forwarded pclk divided
# from the clock pin, and the port delays, drivers, loads and uncertainty of the hand-off file.
# Derates and inner exceptions are left out, since the view holds them already. The view relates
# the west pins to clk_sw, while a pclk edge comes with every second or fourth clk_sw edge, so
# those pins get multicycle paths of that ratio.
proc write_view_constraints {file_name} {
  set roots [lmap clock [all_clocks] {expr {[$clock is_generated] ? [continue] : $clock}}]
  if {[llength $roots] != 1} {
    error "[llength $roots] clocks at the pins, and the view has one"
  }
  set root [lindex $roots 0]
  set root_name [get_name $root]
  set root_port [get_full_name [lindex [get_property $root sources] 0]]
  set waveform [lmap time [$root waveform] {sta::time_sta_ui $time}]
  set out [open $file_name w]
  puts $out "create_clock -name $root_name -period [get_property $root period] -waveform {$waveform} \[get_ports $root_port\]"
  set multicycles {}
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    if {![$clock is_generated] || [get_ports -quiet $source] eq ""} {
      continue
    }
    set name [get_name $clock]
    set ratio [expr {round([get_property $clock period] / [get_property $root period])}]
    puts $out "create_generated_clock -name $name -source \[get_ports $root_port\] -master_clock $root_name -divide_by $ratio \[get_ports $source\]"
    if {$ratio > 1} {
      lappend multicycles "set_multicycle_path -setup $ratio -end -from \[get_clocks $name\] -to \[get_clocks $root_name\]"
      lappend multicycles "set_multicycle_path -hold [expr {$ratio - 1}] -end -from \[get_clocks $name\] -to \[get_clocks $root_name\]"
      lappend multicycles "set_multicycle_path -setup $ratio -start -from \[get_clocks $root_name\] -to \[get_clocks $name\]"
      lappend multicycles "set_multicycle_path -hold [expr {$ratio - 1}] -start -from \[get_clocks $root_name\] -to \[get_clocks $name\]"
    }
  }
  set channel [open $::env(CHECK_SDC)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)} $line -> command] && $command in {set_clock_uncertainty set_driving_cell set_load set_input_delay set_output_delay}} {
      puts $out $line
    }
  }
  close $channel
  puts $out [join $multicycles \n]
  close $out
}

# Delay of the net at a port, between the port and the cells on it, the larger of rise and fall.
# The view takes that net as a load at its pin, so the net's delay bounds what that costs.
proc port_net_delay {port_name direction} {
  set pin [sta::get_port_pin_error port [get_ports $port_name]]
  set cells [get_pins -quiet -of_objects [get_nets $port_name] -filter "direction==[expr {$direction eq "input" ? "input" : "output"}]"]
  set delay 0.0
  foreach cell_pin $cells {
    foreach edge {rise fall} {
      set port_arrival [get_property $pin arrival_max_$edge]
      set cell_arrival [get_property $cell_pin arrival_max_$edge]
      if {[finite $port_arrival] && [finite $cell_arrival]} {
        set delay [expr {max($delay, abs($cell_arrival - $port_arrival))}]
      }
    }
  }
  return $delay
}

proc load_design {} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  if {[info exists ::env(CHECK_DEF)]} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $::env(CHECK_DEF)
  } elseif {[info exists ::env(CHECK_VIEW)]} {
    read_liberty $::env(CHECK_VIEW)
    read_verilog [write_wrapper $::env(CHECK_NETLIST) $::env(CHECK_TOP)]
    link_design $::env(CHECK_TOP)_view
  } else {
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_TOP)
  }
}

proc run_check {} {
  global mode corner
  load_design
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
  if {$spef ne ""} {
    read_spef $spef
  }
  # the project's constraints place the east port delays on the built tree
  set ::clock_tree_built 1

  # every message of the constraints counts against them
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(CHECK_SDC)} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    puts "ERROR reading $::env(CHECK_SDC): $message"
    append text "Error: $message\n"
  }
  set messages [llength [lsearch -all -regexp [split $text \n] {^(Warning|Error|\[(WARNING|ERROR))}]]

  # analysis as sign-off sets it
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  if {$spef ne ""} {
    read_spef $spef
  }

  # The first search after the constraints leaves the path-delay ends behind case analysis
  # without a required time, and a search in the middle of the constraints (the helper's) does
  # not, so the search is run twice before endpoints are counted.
  sta::worst_slack_cmd max
  sta::arrivals_invalid
  set setup_ends 0
  set hold_ends 0
  set listing [open $::env(CHECK_ENDPOINTS) w]
  foreach pin [sta::endpoints] {
    set timed {}
    foreach {side property} {setup slack_max hold slack_min} {
      if {[finite [get_property $pin $property]]} {
        incr ${side}_ends
        lappend timed $side
      }
    }
    if {[llength $timed]} {
      puts $listing "[get_full_name $pin]\t[join $timed ,]"
    }
  }
  close $listing
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set figures [open $::env(CHECK_OUT) w]
  puts $figures "mode\tcorner\tsetup_endpoints\thold_endpoints\tworst_setup_ps\tworst_hold_ps\tsdc_messages"
  puts $figures [format "%s\t%s\t%d\t%d\t%.3f\t%.3f\t%d" $mode $corner $setup_ends $hold_ends $setup $hold $messages]
  close $figures
  puts [format "%s %s: %d setup and %d hold endpoints, worst setup %.3f ps, worst hold %.3f ps, %d messages from the constraints" \
    $mode $corner $setup_ends $hold_ends $setup $hold $messages]

  if {[info exists ::env(CHECK_VIEW_SDC)]} {
    write_view_constraints $::env(CHECK_VIEW_SDC)
  }

  # slack at each switch and link port, and the latency at each forwarded pclk
  if {[info exists ::env(CHECK_PORTS)]} {
    set ports [open $::env(CHECK_PORTS) w]
    puts $ports "port\tdirection\tfigure\tvalue_ps"
    foreach port [get_ports {sw* lk*}] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {[llength [clocks_at $name]]} {
        foreach edge {rise fall} {
          foreach side {min max} {
            puts $ports [format "%s\t%s\tlatency_%s_%s\t%.3f" $name $direction $edge $side [pin_latency $name $edge $side]]
          }
        }
        continue
      }
      foreach {figure property} {setup_slack slack_max hold_slack slack_min} {
        set value [get_property $port $property]
        if {[finite $value]} {
          puts $ports [format "%s\t%s\t%s\t%.3f" $name $direction $figure $value]
        }
      }
      puts $ports [format "%s\t%s\tnet_delay\t%.3f" $name $direction [port_net_delay $name $direction]]
    }
    close $ports
  }
}

if {[catch run_check message]} {
  puts "ERROR $mode $corner: $message"
  exit 2
}
