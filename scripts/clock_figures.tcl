set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set stage $::env(CHECK_STAGE)
set failures 0

proc figure {name value limit verdict {unit ps}} {
  global mode corner failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-12s %-5s %-44s %9.1f %-3s %-16s %s" $mode $corner $name $value $unit $limit $verdict]
}

proc at_most {name value limit} {
  figure $name $value "limit <= $limit" [expr {$value <= $limit ? "PASS" : "FAIL"}]
}

proc at_least {name value limit} {
  figure $name $value "limit >= $limit" [expr {$value >= $limit ? "PASS" : "FAIL"}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc cell_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# one corner a session, so that generated clocks take their latency from this corner alone
proc load_design {} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  set database $::env(CHECK_DB)
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_def $database
  }
  read_sdc $::env(CHECK_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "no parasitics at $spef"
    }
    read_spef $spef
    return "extracted ($spef)"
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "estimated from placement, no SPEF given"
}

proc run_checks {} {
  global mode corner stage

  set parasitics [load_design]
  puts "clock figures of $stage, mode $mode, corner $corner, parasitics $parasitics"

  # registers by clock
  set registers [dict create]
  set cells [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    dict set registers [get_full_name $cell] $pin
    dict set cells [get_full_name $cell] $cell
  }
  if {[dict size $registers] == 0} {
    error "no registers found"
  }

  # Divider registers drive a generated clock through buffers alone. They hang on the root ahead
  # of the trunk on purpose, so they are listed on a line of their own and left out of the skew.
  set dividers {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set source_pin [get_pins -quiet [get_full_name $source]]
      if {$source_pin eq ""} {
        continue
      }
      set cell [cell_of $source_pin]
      for {set level 0} {$level < 4} {incr level} {
        if {[dict exists $registers $cell]} {
          lappend dividers $cell
          break
        }
        set inputs [get_pins -of_objects [get_cells $cell] -filter "direction==input"]
        if {[llength $inputs] != 1} {
          break
        }
        set driver [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction==output"]
        if {[llength $driver] != 1} {
          break
        }
        set cell [cell_of $driver]
      }
    }
  }
  # In scan shift no generated clock names them, so the dividers are also found by name.
  foreach pattern $::env(CHECK_DIVIDERS) {
    foreach cell [get_cells -quiet $pattern] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend dividers [get_full_name $cell]
      }
    }
  }
  set dividers [lsort -unique $dividers]

  set arrival [dict create]
  set by_clock [dict create]
  dict for {cell pin} $registers {
    set names [clock_names $pin]
    if {$names eq ""} {
      continue
    }
    dict set arrival $cell [get_property $pin arrival_max_rise]
    # macros are clocked ahead on purpose and have lines of their own below
    if {$cell in $dividers || [[[[ord::get_db_block] findInst $cell] getMaster] isBlock]} {
      continue
    }
    foreach name $names {
      dict lappend by_clock $name $cell
    }
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[regexp {^(clk_sw|scan_clk|pclk\d+)$} $name] && ![dict exists $by_clock $name]} {
      error "clock $name reaches no register"
    }
  }

  # insertion delay and skew within each clock
  foreach name [lsort [dict keys $by_clock]] {
    set values [lmap cell [dict get $by_clock $name] {dict get $arrival $cell}]
    set limit [expr {[string match pclk* $name] ? 420 : 350}]
    set count [llength $values]
    if {$name eq "scan_clk"} {
      figure "insertion $name ($count registers)" [tcl::mathfunc::max {*}$values] "no limit" INFO
    } else {
      at_most "insertion $name ($count registers)" [tcl::mathfunc::max {*}$values] $limit
    }
    at_most "skew within $name" [spread $values] 80
    set ranked [lsort -real -index 1 [lmap cell [dict get $by_clock $name] {list $cell [dict get $arrival $cell]}]]
    foreach {label entry} [list earliest [lindex $ranked 0] latest [lindex $ranked end]] {
      puts [format "%-12s %-5s %s register of %s: %s at %.1f ps" $mode $corner $label $name {*}$entry]
    }
  }
  foreach cell $dividers {
    figure "insertion divider $cell" [dict get $arrival $cell] "ahead of trunk" INFO
  }

  # Macro clock pins are clocked ahead of the registers that feed them, so they get their own lines.
  set macro_values [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      foreach name [clock_names $pin] {
        dict lappend macro_values $name [get_property $pin arrival_max_rise]
      }
    }
  }
  dict for {name values} $macro_values {
    set label "insertion $name macro clock pins ([llength $values])"
    if {$name eq "clk_sw"} {
      at_most $label [tcl::mathfunc::max {*}$values] 350
    } else {
      figure $label [tcl::mathfunc::max {*}$values] "no limit" INFO
    }
    if {[dict exists $by_clock $name]} {
      set register_values [lmap cell [dict get $by_clock $name] {dict get $arrival $cell}]
      set ahead [expr {[mean $register_values] - [mean $values]}]
      figure "$name macro clock pins ahead of registers" $ahead "mean, plan 40" INFO
    }
  }

  # Transfer registers are found by query: the registers clocked by pclkN, and the clk_sw
  # registers in the fan-out of their outputs or the fan-in of their data inputs. Scan inputs are
  # left out, since a chain is not a transfer.
  foreach name [lsort [dict keys $by_clock]] {
    if {![regexp {^pclk\d+$} $name] || ![dict exists $by_clock clk_sw]} {
      continue
    }
    set pclk_cells [dict get $by_clock $name]
    set clk_cells [dict get $by_clock clk_sw]
    set pclk_objects [lmap cell $pclk_cells {dict get $cells $cell}]
    set outputs [get_pins -of_objects $pclk_objects -filter "direction==output"]
    set data_inputs {}
    foreach pin [get_pins -of_objects $pclk_objects -filter "direction==input"] {
      if {[get_property $pin name] ni {CLK SI SE SETN RESETN}} {
        lappend data_inputs $pin
      }
    }
    set partners {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      if {![regexp {/(SI|SE)$} [get_full_name $pin]]} {
        lappend partners [cell_of $pin]
      }
    }
    foreach pin [get_fanin -to $data_inputs -startpoints_only -flat] {
      lappend partners [cell_of $pin]
    }
    set clk_partners {}
    foreach cell [lsort -unique $partners] {
      if {$cell in $clk_cells} {
        lappend clk_partners $cell
      }
    }
    set pclk_transfer {}
    foreach cell $pclk_cells {
      if {[regexp {u_lk_(rx|tx)_if\.} $cell]} {
        lappend pclk_transfer $cell
      }
    }
    if {[llength $clk_partners] == 0 || [llength $pclk_transfer] == 0} {
      error "no transfer registers found for $name"
    }
    if {[info exists ::env(CHECK_OUT)]} {
      set listing [open $::env(CHECK_OUT)/transfer_${name}_${mode}_$corner.txt w]
      foreach cell $pclk_transfer {
        puts $listing "$name\t$cell"
      }
      foreach cell $clk_partners {
        puts $listing "clk_sw\t$cell"
      }
      close $listing
    }
    set pclk_values [lmap cell $pclk_transfer {dict get $arrival $cell}]
    set clk_values [lmap cell $clk_partners {dict get $arrival $cell}]
    set skew [expr {max([tcl::mathfunc::max {*}$pclk_values] - [tcl::mathfunc::min {*}$clk_values],
                        [tcl::mathfunc::max {*}$clk_values] - [tcl::mathfunc::min {*}$pclk_values])}]
    puts "transfer registers of $name: [llength $pclk_transfer] $name registers of u_lk_rx_if and u_lk_tx_if, [llength $clk_partners] clk_sw registers"
    at_most "skew clk_sw to $name at transfer registers" $skew 80
  }

  # Shortest high and low phase of each pclk at its registers and at its forwarded pin. Both edges
  # travel the same path, so each phase is taken at one derate, as a pulse width check with
  # common path pessimism removed would see it.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![regexp {^pclk(\d+)$} $name -> port]} {
      continue
    }
    set period [get_property $clock period]
    set register_pins [lmap cell [dict get $by_clock $name] {dict get $registers $cell}]

    # OpenSTA in some builds has no arrival property on ports, and the pin that drives the port
    # then stands in for it
    set forwarded [get_ports lk${port}_pclk]
    set forwarded_label lk${port}_pclk
    if {[catch {get_property $forwarded arrival_max_rise}]} {
      set net [[[ord::get_db_block] findBTerm lk${port}_pclk] getNet]
      set forwarded [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
      set forwarded_label "driver of lk${port}_pclk"
    }

    foreach label [list "$name registers" $forwarded_label] pins [list $register_pins $forwarded] {
      set phases_high {}
      set phases_low {}
      foreach pin $pins {
        foreach side {max min} {
          set rise [get_property $pin arrival_${side}_rise]
          set fall [get_property $pin arrival_${side}_fall]
          lappend phases_high [expr {$fall - $rise}]
          lappend phases_low [expr {$period - ($fall - $rise)}]
        }
      }
      at_least "shortest high phase at $label" [tcl::mathfunc::min {*}$phases_high] 700
      at_least "shortest low phase at $label" [tcl::mathfunc::min {*}$phases_low] 700
    }
  }
}

if {[catch run_checks message]} {
  puts "ERROR $mode $corner: $message"
  exit 2
}
puts "$mode $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
