source [file join [file dirname [info script]] common.tcl]

# hand-off views of the routed block, one corner a session
# With both corners loaded, a view takes the slow corner's clock-to-output at the fast corner
# too, which would hide hold misses at the top, so each corner's view is written alone.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(FLOW_IN)
source_hook handoff
read_spef $::env(HANDOFF_SPEF)

# The views are timed from the hand-off constraints without set_driving_cell, since a driver at
# the block's clock pin would be counted into every arc of the view.
set ::env(SDC) $::env(HANDOFF_SDC)
read_constraints
set_propagated_clock [all_clocks]

set mode $::env(HANDOFF_MODE)
set library ${top}_${mode}_$corner
write_timing_model -corner $corner -library_name $library $out_dir/$library.lib

set roots [lmap clock [all_clocks] {expr {[$clock is_generated] ? [continue] : $clock}}]
if {[llength $roots] != 1} {
  error "$mode has [llength $roots] clocks at its pins, and a view has one"
}
set root [lindex $roots 0]
set root_port [lindex [get_property $root sources] 0]
set root_name [get_full_name $root_port]

set forwarded {}
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  if {[$clock is_generated] && [get_ports -quiet $source] ne ""} {
    dict set forwarded $source $clock
  }
}

# Latency at a pin from the edge that launched it, over the data arrivals or over the arrivals
# of the clock defined on the pin.
proc pin_latency {port edge side {clock_of_pin ""}} {
  set found {}
  set paths [[lindex [[sta::get_port_pin_error port $port] vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])( \(clock)?} [$path tag] -> clock mark clock_tag]} {
      continue
    }
    if {$clock_of_pin eq "" ? $clock_tag eq "" : $clock_tag ne "" && $clock eq $clock_of_pin} {
      set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      lappend found [sta::time_sta_ui [expr {[$path arrival] - $launch}]]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

# arcs of the written view, by pin: the related pin and type of each timing group
set channel [open $out_dir/$library.lib]
set lines [split [read $channel] \n]
close $channel
set view_arcs {}
set open_pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> open_pin]} {
    set related ""
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  if {[regexp {timing_type : (\w+);} $line -> type] && $open_pin ne ""} {
    dict set view_arcs $open_pin $related $type
  }
}

# block arcs at the outputs
# The view writer takes the clock tree to the launching registers at its mean on clock-to-output
# arcs and leaves the derates off the arcs from an input to an output, and its early arcs at the
# four link pins that an exception names come out late. All of these leave the view optimistic
# at the top, by 4 to 73 ps at setup or hold. The block's own delays of those arcs are taken here
# at a slew and load that every table holds, and a table that is faster (late) or slower (early)
# than the block is moved by the difference.
set reference_load 5.0
set_input_transition 0 [all_inputs]
set_load $reference_load [all_outputs]
set flat_arcs {}
dict for {pin_name related_arcs} $view_arcs {
  dict for {related type} $related_arcs {
    if {$type ne "combinational" || $related eq $root_name || [dict exists $forwarded $pin_name]} {
      continue
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -from [get_ports $related] -${edge}_to [get_ports $pin_name] -path_delay $side] {
          set path [$path_end path]
          dict set flat_arcs $related|$pin_name $edge,$side [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
        }
      }
    }
  }
}

# only the paths from the block's registers count for clock-to-output
set_false_path -from [lmap port [all_inputs] {expr {[get_full_name $port] eq $root_name ? [continue] : $port}}]
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[dict exists $forwarded $name]} {
    continue
  }
  foreach edge {rise fall} {
    foreach side {min max} {
      set latency [pin_latency $port $edge $side]
      if {$latency ne ""} {
        dict set flat_arcs $root_name|$name $edge,$side $latency
      }
    }
  }
}

# forwarded pclk arcs
# The view writer gives a divided clock output no arc, and an undivided one (scan_shift) an arc
# with the tree at its mean. The latency of each forwarded pclk from the clock pin is measured
# here over input slew and pin load and takes the place of the writer's arcs. A divided pclk
# follows the rising edge of clk_sw, and an undivided one follows both edges of scan_clk.
set slews {5 20 80 320}
set loads {1 5 20 80}
set tables {}
foreach slew $slews {
  set_input_transition $slew $root_port
  foreach load $loads {
    dict for {name clock} $forwarded {
      set_load $load [get_ports $name]
    }
    dict for {name clock} $forwarded {
      set port [get_ports $name]
      set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
      foreach edge {rise fall} {
        foreach side {min max} {
          dict lappend tables $name,delay_${edge}_$side [pin_latency $port $edge $side [get_name $clock]]
          dict lappend tables $name,slew_${edge}_$side [sta::time_sta_ui [$vertex slew $edge $side]]
        }
      }
    }
  }
}

proc table_rows {rows} {
  return [join [lmap row $rows {format {"%s"} [join [lmap value $row {format %.2f $value}] ,]}] ", \\\n"]
}

set arcs {}
dict for {name clock} $forwarded {
  set divided [expr {[get_property $clock period] > [get_property $root period] + 0.001}]
  foreach side {max min} {
    set text "      timing() {\n        related_pin : \"$root_name\";\n"
    if {$divided} {
      append text "        timing_type : rising_edge;\n"
    } else {
      append text "        timing_sense : positive_unate;\n        timing_type : combinational;\n"
    }
    if {$side eq "min"} {
      append text "        sdf_cond : \"1'b1\";\n"
    }
    foreach edge {rise fall} {
      foreach {group figure} [list cell_$edge delay ${edge}_transition slew] {
        set values [dict get $tables $name,${figure}_${edge}_$side]
        if {"" in $values} {
          error "no arrival of [get_name $clock] at $name"
        }
        set rows {}
        for {set row 0} {$row < [llength $slews]} {incr row} {
          lappend rows [lrange $values [expr {$row * [llength $loads]}] [expr {($row + 1) * [llength $loads] - 1}]]
        }
        append text "        $group\(forwarded_clock) {\n values([table_rows $rows]);\n        }\n"
      }
    }
    append text "      }\n"
    dict lappend arcs $name $text
  }
}

# position of a value on a table axis: the segment that holds it, or the nearest one
proc axis_place {axis value} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} {
    return {0 0 0.0}
  }
  set index 0
  while {$index < $last - 1 && $value > [lindex $axis $index+1]} {
    incr index
  }
  set low [lindex $axis $index]
  set high [lindex $axis $index+1]
  return [list $index [expr {$index + 1}] [expr {($value - $low) / ($high - $low)}]]
}

proc table_value {template rows slew load} {
  lassign $template variables index_1 index_2
  if {[lindex $variables 0] eq "total_output_net_capacitance"} {
    lassign [axis_place $index_1 $load] low high share
    set row [lindex $rows 0]
    return [expr {[lindex $row $low] + $share * ([lindex $row $high] - [lindex $row $low])}]
  }
  lassign [axis_place $index_1 $slew] row_low row_high row_share
  lassign [axis_place $index_2 $load] low high share
  set values {}
  foreach row [list [lindex $rows $row_low] [lindex $rows $row_high]] {
    lappend values [expr {[lindex $row $low] + $share * ([lindex $row $high] - [lindex $row $low])}]
  }
  return [expr {[lindex $values 0] + $row_share * ([lindex $values 1] - [lindex $values 0])}]
}

proc shift_numbers {line shift} {
  set pieces [split $line \"]
  for {set index 1} {$index < [llength $pieces]} {incr index 2} {
    lset pieces $index [join [lmap value [split [lindex $pieces $index] ,] {format %.2f [expr {$value + $shift}]}] ,]
  }
  return [join $pieces \"]
}

# moves the delay tables of one timing group to the block's own delays of that arc, and drops
# the writer's arcs at a forwarded pclk, which has measured ones
proc align_group {lines pin_name capacitance} {
  global flat_arcs templates arcs reference_load shifts
  if {[dict exists $arcs $pin_name]} {
    return {}
  }
  set text [join $lines \n]
  if {![regexp {related_pin : "([^"]+)"} $text -> related] || ![dict exists $flat_arcs $related|$pin_name]} {
    return $lines
  }
  set side [expr {[regexp {sdf_cond} $text] ? "min" : "max"}]
  set result {}
  set edge ""
  foreach line $lines {
    if {[regexp {^\s*cell_(rise|fall)\((\w+)\)} $line -> edge template_name]} {
      set table {}
    } elseif {$edge ne "" && [regexp {^\s*\}} $line]} {
      set shift 0.0
      if {[dict exists $flat_arcs $related|$pin_name $edge,$side]} {
        set rows [lmap row [regexp -all -inline {"[^"]*"} [join $table " "]] {split [string trim $row \"] ,}]
        set view [table_value [dict get $templates $template_name] $rows 0.0 [expr {$capacitance + $reference_load}]]
        set flat [dict get $flat_arcs $related|$pin_name $edge,$side]
        set shift [expr {$side eq "max" ? max(0.0, $flat - $view) : min(0.0, $flat - $view)}]
      }
      dict lappend shifts $side $shift
      foreach table_line $table {
        lappend result [expr {[string first \" $table_line] >= 0 ? [shift_numbers $table_line $shift] : $table_line}]
      }
      set edge ""
    }
    if {$edge ne ""} {
      lappend table $line
    } else {
      lappend result $line
    }
  }
  return $result
}

# the arcs go into the pin groups, and their template ahead of the cell
set templates {}
set text [join $lines \n]
foreach {match template_name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
  set variables [regexp -all -inline {variable_\d : (\w+);} $body]
  set indexes [regexp -all -inline {index_\d\("([^"]*)"\)} $body]
  dict set templates $template_name [list [lmap {match name} $variables {set name}] \
    [split [lindex $indexes 1] ,] [split [lindex $indexes 3] ,]]
}
set result {}
set open_pin ""
set group {}
set shifts {}
foreach line $lines {
  if {[regexp {^\s*cell\s*\(} $line]} {
    lappend result "  lu_table_template(forwarded_clock) {" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"[join $slews ,]\");" \
      "    index_2(\"[join $loads ,]\");" \
      "  }"
  }
  if {[llength $group]} {
    lappend group $line
    if {$line eq "$group_indent\}"} {
      lappend result {*}[align_group $group $open_pin $capacitance]
      set group {}
    }
    continue
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> pin_indent pin_name]} {
    set open_pin $pin_name
    set capacitance 0.0
  } elseif {$open_pin ne "" && [regexp {^\s*capacitance : ([0-9.]+);} $line -> value]} {
    set capacitance $value
  } elseif {$open_pin ne "" && [regexp {^(\s*)timing\(\) \{} $line -> group_indent]} {
    set group [list $line]
    continue
  } elseif {$open_pin ne "" && $line eq "$pin_indent\}"} {
    if {[dict exists $arcs $open_pin]} {
      lappend result {*}[split [string trimright [join [dict get $arcs $open_pin] ""] \n] \n]
      dict unset arcs $open_pin
    }
    set open_pin ""
  }
  lappend result $line
}
if {[dict size $arcs]} {
  error "no pin group for [dict keys $arcs] in $library.lib"
}
set channel [open $out_dir/$library.lib w]
puts -nonewline $channel [join $result \n]
close $channel
foreach side {max min} {
  if {![dict exists $shifts $side]} {
    error "$library.lib has no clock-to-output arc of the $side side"
  }
  set moved [lmap shift [dict get $shifts $side] {expr {$shift != 0 ? $shift : [continue]}}]
  puts [format "%s %s: %d of %d %s delay tables of output arcs moved to the block's delays, by %.1f to %.1f ps" \
    $mode $corner [llength $moved] [llength [dict get $shifts $side]] [expr {$side eq "max" ? "late" : "early"}] \
    [expr {[llength $moved] ? [tcl::mathfunc::min {*}$moved] : 0}] [expr {[llength $moved] ? [tcl::mathfunc::max {*}$moved] : 0}]]
}

if {$::env(HANDOFF_FIRST)} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef

  # pin order for the neighbours: edge, layer and place of every pin along its edge
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins [open $out_dir/${top}_pins.tsv w]
  puts $pins "pin\tdirection\tedge\tlayer\tx_um\ty_um"
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edge [lindex [lsort -real -index 1 [list \
          [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
          [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
        # the supply pins are straps over the whole block, not pins of an edge
        if {[$bterm getSigType] in {POWER GROUND}} {
          set edge over_block
        }
        lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] [um $x] [um $y]]
      }
    }
  }
  foreach row [lsort -index 0 -dictionary [lsort -real -index 4 [lsort -real -index 5 $rows]]] {
    puts $pins [join [list {*}[lrange $row 0 3] [format %.3f [lindex $row 4]] [format %.3f [lindex $row 5]]] \t]
  }
  close $pins
}
