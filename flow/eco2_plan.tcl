source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco2_settings.tcl]

# ECO 2, plan: which hold cells leave the ECO 1 layout and which cells take a slower threshold.
# Both are decided by the open timer that sign-off runs, on the ECO 1 DEF with extracted wires,
# and written as lists that the next stage applies to the database.
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_lefs
read_def $::env(ECO2_DEF)
set block [ord::get_db_block]
set sta_cells {}
foreach cell [get_cells *] {
  dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}

# the slack tables of every mode and corner
proc read_table {file_name} {
  set rows {}
  set handle [open $file_name]
  gets $handle header
  if {$header ne "instance\tcell\tsetup_ps\thold_ps\tdelay_max_ps\tdelay_min_ps"} {
    error "$file_name: unexpected header"
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "$file_name: unparsed line $line"
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  if {![dict size $rows]} {
    error "$file_name is empty"
  }
  return $rows
}
set tables {}
foreach mode $eco2_modes {
  foreach corner $eco2_corners {
    dict set tables $mode $corner [read_table [file join $::env(ECO2_TABLES) slack_${mode}_$corner.tsv]]
  }
}

proc table_value {mode corner name column} {
  set index [lsearch -exact {cell setup_ps hold_ps delay_max_ps delay_min_ps} $column]
  set row [dict get $::tables $mode $corner]
  if {![dict exists $row $name]} {
    return INF
  }
  lindex [dict get $row $name] $index
}

# cells of the clock network by their wrapper's name, the reset synchronizers and ECO 1's own
# clock cells, which no step changes
proc clock_wrapper {name} {
  foreach pattern [concat $::clock_wrappers {*u_rstgen* eco1_*}] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc signal_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}

# The cells that a change in one cell's delay reaches: its fan-out through logic up to the
# registers, macros and ports. A cone larger than the bound counts as unknown.
set cone_bound 4000
proc forward_cone {inst} {
  set seen [dict create]
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set net [signal_net $current output]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name [$load getName]
      if {[dict exists $seen $name] || [is_sequential $load]} {
        continue
      }
      dict set seen $name 1
      if {[dict size $seen] > $::cone_bound} {
        return [list large {}]
      }
      lappend todo $load
    }
  }
  return [list found [dict keys $seen]]
}

# timing at the slow corner in func_gen2x2 with extracted wires, for the east pass and the swaps
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/plan.spef
read_spef $out_dir/plan.spef
file delete $out_dir/plan.spef
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max

# buffers and hold cells in each flavour, from the kit's tables
set flavours {}
set family_cells {}
set handle [open $::env(ECO2_FLAVOURS)]
gets $handle header
if {$header ne "cell\tfamily\tflavour\tlate_slow_ps\tearly_fast_ps\tearly_slow_ps\tleakage_slow"} {
  error "$::env(ECO2_FLAVOURS): unexpected header"
}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] cell family flavour late early_fast early_slow leakage
  dict set flavours $cell [list $family $flavour $late $early_fast $early_slow $leakage]
  dict lappend family_cells $family $cell
}
close $handle

proc flavour_field {cell field} {
  lindex [dict get $::flavours $cell] [lsearch -exact {family flavour late early_fast early_slow leakage} $field]
}

proc worst_hold {name corner} {
  set slack INF
  foreach mode $::eco2_modes {
    set value [table_value $mode $corner $name hold_ps]
    if {$value ne "INF" && ($slack eq "INF" || $value < $slack)} {
      set slack $value
    }
  }
  return $slack
}

# East inputs. On each input's worst setup path, its hold cells and port buffer may each keep
# their cell, take another flavour in the same footprint, or (hold cells) leave. The choice
# keeps the hold slack of every mode at both corners above the margin, foretelling each cell's
# new delay from its delay in the layout scaled by the kit's tables. Of the choices that bring
# setup to the target, the one of least leakage is taken; where none does, the one of most setup.
set east_ports [get_ports {sw0_rx_data* sw0_rx_valid sw0_rx_last sw1_rx_data* sw1_rx_valid sw1_rx_last}]
set east_paths {}
foreach path [find_timing_paths -from $east_ports -path_delay max -endpoint_path_count 1 \
    -group_path_count [expr {4 * [llength $east_ports]}]] {
  set port [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  if {[dict exists $east_paths $port] && [lindex [dict get $east_paths $port] 0] <= $slack} {
    continue
  }
  set cells {}
  set all_cells {}
  foreach pin [[$path path] pins] {
    if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    lappend all_cells $name
    if {([string match hold* $name] || [string match input* $name])
        && [dict exists $flavours [[$inst getMaster] getName]]} {
      lappend cells $name
    }
  }
  dict set east_paths $port [list $slack $cells $all_cells]
}
if {[dict size $east_paths] != [llength $east_ports]} {
  error "[dict size $east_paths] of [llength $east_ports] east inputs have a timed path"
}

proc cell_options {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set current [$master getName]
  set options [list [list keep $current]]
  # Only a faster flavour: a slower one on a heavy wire slowed setup far beyond its scaled delay
  # in the third try, and its slower slew slowed the cells behind it too.
  foreach other [dict get $::family_cells [flavour_field $current family]] {
    if {$other ne $current && [$master getWidth] == [[[ord::get_db] findMaster $other] getWidth]
        && [flavour_field $other late] < [flavour_field $current late]} {
      lappend options [list swap $other]
    }
  }
  if {[string match hold* $name]} {
    lappend options [list remove {}]
  }
  return $options
}

# the gain of an option: late delay saved at the slow corner, early delay saved at the fast and
# the slow corner, and the leakage of the cell that stays
proc option_gain {name option} {
  lassign $option kind cell
  set current [[[[ord::get_db_block] findInst $name] getMaster] getName]
  set late [table_value func_gen2x2 slow $name delay_max_ps]
  set early_fast [table_value func_gen2x2 fast $name delay_min_ps]
  set early_slow [table_value func_gen2x2 slow $name delay_min_ps]
  switch $kind {
    keep {
      return [list 0.0 0.0 0.0 [flavour_field $current leakage]]
    }
    remove {
      return [list $late $early_fast $early_slow 0.0]
    }
    swap {
      set gains {}
      foreach {delay field} [list $late late $early_fast early_fast $early_slow early_slow] {
        lappend gains [expr {$delay * (1.0 - [flavour_field $cell $field] / [flavour_field $current $field])}]
      }
      return [concat $gains [list [flavour_field $cell leakage]]]
    }
  }
}

proc best_choice {names budget_fast budget_slow need} {
  set choices [list [list {} 0.0 0.0 0.0 0.0]]
  foreach name $names {
    set next {}
    foreach choice $choices {
      lassign $choice picked late early_fast early_slow leakage
      foreach option [cell_options $name] {
        lassign [option_gain $name $option] add_late add_fast add_slow add_leakage
        set fast [expr {$early_fast + $add_fast}]
        set slow [expr {$early_slow + $add_slow}]
        if {$fast > $budget_fast || $slow > $budget_slow} {
          continue
        }
        lappend next [list [concat $picked [list $option]] [expr {$late + $add_late}] $fast $slow \
          [expr {$leakage + $add_leakage}]]
      }
    }
    set choices $next
  }
  set best ""
  foreach choice $choices {
    set reached [expr {[lindex $choice 1] >= $need}]
    if {$best eq ""} {
      set best $choice
      set best_reached $reached
      continue
    }
    if {$reached && !$best_reached} {
      set better 1
    } elseif {$reached == $best_reached && $reached} {
      set better [expr {[lindex $choice 4] < [lindex $best 4]
        || ([lindex $choice 4] == [lindex $best 4] && [lindex $choice 1] > [lindex $best 1])}]
    } elseif {$reached == $best_reached} {
      set better [expr {[lindex $choice 1] > [lindex $best 1]}]
    } else {
      set better 0
    }
    if {$better} {
      set best $choice
      set best_reached $reached
    }
  }
  return $best
}

# The cells on the ready and credit inputs' worst setup paths, the block's worst, keep their
# flavour. Their hold cells may leave like any other.
set ready_cells {}
foreach path [find_timing_paths -from [get_ports {sw0_tx_ready sw0_tx_credit sw1_tx_ready sw1_tx_credit}] \
    -path_delay max -endpoint_path_count 1 -group_path_count 2000] {
  foreach pin [[$path path] pins] {
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      dict set ready_cells [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
}
puts "cells on the ready and credit paths: [dict size $ready_cells]"
set decided {}
set east_removed {}
set east_swaps {}
set east_cells {}
set east_report {}
foreach port [lsort -dictionary [dict keys $east_paths]] {
  lassign [dict get $east_paths $port] slack cells all_cells
  foreach name $all_cells {
    dict set east_cells $name 1
  }
  set free {}
  foreach name $cells {
    if {![dict exists $decided $name]} {
      lappend free $name
    }
  }
  set budget_fast INF
  set budget_slow INF
  foreach name $cells {
    foreach corner $eco2_corners {
      set value [worst_hold $name $corner]
      set budget [expr {$corner eq "fast" ? $budget_fast : $budget_slow}]
      if {$value ne "INF" && ($budget eq "INF" || $value < $budget)} {
        if {$corner eq "fast"} {
          set budget_fast $value
        } else {
          set budget_slow $value
        }
      }
    }
  }
  if {$budget_fast eq "INF" || $budget_slow eq "INF" || ![llength $free]} {
    dict set east_report $port [list $slack $slack 0 0 0]
    continue
  }
  set budget_fast [expr {$budget_fast - $hold_keep_slack}]
  set budget_slow [expr {$budget_slow - $hold_keep_slack}]
  set best [best_choice $free $budget_fast $budget_slow [expr {$east_setup_target - $slack}]]
  if {$best eq ""} {
    dict set east_report $port [list $slack $slack [llength $free] 0 0]
    continue
  }
  lassign $best picked gain
  set removed 0
  set swapped 0
  foreach name $free option $picked {
    dict set decided $name 1
    lassign $option kind cell
    set current [[[$block findInst $name] getMaster] getName]
    if {$kind eq "remove"} {
      lappend east_removed [list $name $current [table_value func_gen2x2 slow $name delay_max_ps] \
        [table_value func_gen2x2 fast $name delay_min_ps]]
      incr removed
    } elseif {$kind eq "swap"} {
      lappend east_swaps [list $name $current $cell $slack [expr {$slack + $gain}]]
      incr swapped
    }
  }
  dict set east_report $port [list $slack [expr {$slack + $gain}] [llength $free] $removed $swapped]
}

set east_file [open $out_dir/east_inputs.tsv w]
puts $east_file "port\tsetup_before_ps\tsetup_foretold_ps\tcells\tremoved\tswapped"
set short 0
dict for {port row} $east_report {
  puts $east_file [join [concat [list $port] $row] \t]
  if {[lindex $row 1] < $east_setup_target} {
    incr short
  }
}
close $east_file
puts "east inputs: [llength $east_removed] hold cells out, [llength $east_swaps] swapped, $short of [dict size $east_report] short of the target"

# Other hold cells. One leaves the layout when, in every mode and at both corners, the hold slack at its
# output less its own delay, less the delay of the hold cells already taken out ahead of it, keeps
# the margin, and when no hold cell taken out behind it would lose more than it has left.
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  set out_net [signal_net $inst output]
  if {$out_net eq "NULL" || [llength [$out_net getBTerms]] || [dict exists $decided $name] || [clock_wrapper $name]} {
    continue
  }
  lappend candidates $name
}
set candidates [lsort $candidates]
puts "hold cells: [llength $candidates] that drive no port and are not on an east input's path"

set taken {}
set ahead {}
set left {}
set kept_reasons {}
foreach name $candidates {
  set inst [$block findInst $name]
  set fits 1
  set budget {}
  set delay {}
  foreach corner $eco2_corners {
    set slack INF
    foreach mode $eco2_modes {
      set value [table_value $mode $corner $name hold_ps]
      if {$value ne "INF" && ($slack eq "INF" || $value < $slack)} {
        set slack $value
      }
    }
    set own [table_value func_gen2x2 $corner $name delay_min_ps]
    foreach mode $eco2_modes {
      set value [table_value $mode $corner $name delay_min_ps]
      if {$value ne "" && $value ne "INF" && $value > $own} {
        set own $value
      }
    }
    if {$slack eq "INF" || $own eq "" || $own eq "INF"} {
      set fits 0
      dict incr kept_reasons "no timed hold check or delay"
      break
    }
    set before 0.0
    if {[dict exists $ahead $name $corner]} {
      set before [dict get $ahead $name $corner]
    }
    dict set budget $corner [expr {$slack - $before - $hold_keep_slack}]
    dict set delay $corner $own
    if {$own > [dict get $budget $corner]} {
      set fits 0
      dict incr kept_reasons "hold needs it"
      break
    }
  }
  if {!$fits} {
    continue
  }
  lassign [forward_cone $inst] reach cone
  if {$reach eq "large"} {
    dict incr kept_reasons "fan-out too large to follow"
    continue
  }
  foreach other $cone {
    if {![dict exists $left $other]} {
      continue
    }
    foreach corner $eco2_corners {
      if {[dict get $delay $corner] > [dict get $left $other $corner]} {
        set fits 0
      }
    }
  }
  if {!$fits} {
    dict incr kept_reasons "a cell taken out behind it needs its delay"
    continue
  }
  foreach corner $eco2_corners {
    dict set left $name $corner [expr {[dict get $budget $corner] - [dict get $delay $corner]}]
  }
  foreach other $cone {
    foreach corner $eco2_corners {
      set before 0.0
      if {[dict exists $ahead $other $corner]} {
        set before [dict get $ahead $other $corner]
      }
      dict set ahead $other $corner [expr {$before + [dict get $delay $corner]}]
      if {[dict exists $left $other]} {
        dict set left $other $corner [expr {[dict get $left $other $corner] - [dict get $delay $corner]}]
      }
    }
  }
  lappend taken [list $name [[$inst getMaster] getName] [dict get $delay slow] [dict get $delay fast]]
}

puts "hold cells taken out: [llength $taken] of [llength $candidates]"
dict for {reason count} $kept_reasons {
  puts "hold cells kept, $reason: $count"
}

# Threshold swaps, on the timer at the slow corner in func_gen2x2. Each
# logic cell of a faster flavour tries the slowest flavour first. A swap stays when the setup
# slack at the cell's output keeps the floor there, and in func_gen2x1 and scan_shift as their
# tables put it, moved by what the swaps so far cost here. Clock cells, registers, clock gates,
# hold cells, the cells of ECO 1's clock balance and the cells on the east inputs' paths keep
# their cells.
proc flavour_of {master} {
  foreach {flavour suffix} $::flavour_suffix {
    if {[string match *$suffix $master]} {
      return $flavour
    }
  }
  return ""
}

# The pins whose paths a swap can slow: the cell's outputs, and the outputs that drive its
# inputs, since the new cell's input capacitance loads them.
proc swap_pins {name} {
  set cell [dict get $::sta_cells $name]
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend pins $driver
      }
    }
  }
  return $pins
}

proc pin_slacks {pins} {
  lmap pin $pins {get_property $pin slack_max}
}

set swap_candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE" || [is_sequential $inst] || [string match hold* $name]
      || [clock_wrapper $name] || [dict exists $east_cells $name] || [dict exists $decided $name]
      || [dict exists $ready_cells $name]} {
    continue
  }
  set flavour [flavour_of $master]
  if {$flavour ni {SL L}} {
    continue
  }
  set outputs [get_pins -quiet -of_objects [dict get $sta_cells $name] -filter "direction == output"]
  if {![llength $outputs] || 1 in [lmap pin $outputs {sta::is_clock $pin}]} {
    continue
  }
  set slack [table_value func_gen2x2 slow $name setup_ps]
  if {$slack eq "INF" || $slack < $swap_setup_floor} {
    continue
  }
  lappend swap_candidates [list $name $master $flavour $slack]
}
# fastest flavour first, then by slack, so that the cells with most room go first
set swap_candidates [lsort -real -decreasing -index 3 $swap_candidates]
set swap_candidates [lsort -index 2 -decreasing $swap_candidates]
set swap_candidates [lrange $swap_candidates 0 [expr {$swap_candidates_max - 1}]]
puts "threshold swap candidates: [llength $swap_candidates]"

set swaps {}
set tried 0
set looked 0
foreach candidate $swap_candidates {
  if {[incr looked] % 500 == 0} {
    puts "threshold swaps: $looked candidates looked at, [llength $swaps] kept"
  }
  lassign $candidate name master flavour
  set suffix [dict get $flavour_suffix $flavour]
  set base [string range $master 0 end-[string length $suffix]]
  set start [table_value func_gen2x2 slow $name setup_ps]
  set offsets {}
  foreach mode {func_gen2x1 scan_shift} {
    set value [table_value $mode slow $name setup_ps]
    if {$value ne "INF"} {
      lappend offsets [expr {$value - $start}]
    }
  }
  foreach target $swap_flavours {
    if {$target eq $flavour || ($flavour eq "L" && $target ne "R")} {
      continue
    }
    set lib_cell [get_lib_cells -quiet */$base[dict get $flavour_suffix $target]]
    if {![llength $lib_cell]} {
      continue
    }
    incr tried
    set pins [swap_pins $name]
    set before [pin_slacks $pins]
    replace_cell [dict get $sta_cells $name] $lib_cell
    set after [pin_slacks $pins]
    # every pin keeps the floor, or loses nothing where it was below the floor already
    set fits 1
    foreach old $before new $after {
      if {$new eq "INF"} {
        continue
      }
      if {$new < $swap_setup_floor && ($old eq "INF" || $new < $old - 0.01)} {
        set fits 0
      }
    }
    set slack [lindex $after 0]
    foreach offset $offsets {
      if {$slack ne "INF" && $slack + $offset < $swap_setup_floor} {
        set fits 0
      }
    }
    if {$fits && $slack ne "INF"} {
      lappend swaps [list $name $master [get_name $lib_cell] $start $slack]
      break
    }
    replace_cell [dict get $sta_cells $name] [get_lib_cells */$master]
  }
}

# a swap whose net now breaks a slew or capacitance limit goes back
set undone 0
foreach check {max_slew max_capacitance} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)/\S+\s} $line -> cell_name]} {
      set index [lsearch -index 0 $swaps $cell_name]
      if {$index >= 0} {
        replace_cell [dict get $sta_cells $cell_name] [get_lib_cells */[lindex $swaps $index 1]]
        set swaps [lreplace $swaps $index $index]
        incr undone
      }
    }
  }
}

set swap_file [open $out_dir/threshold_swaps.tsv w]
puts $swap_file "instance\tfrom\tto\tsetup_before_ps\tsetup_after_ps"
foreach row [lsort -index 0 [concat $east_swaps $swaps]] {
  puts $swap_file [join $row \t]
}
close $swap_file
puts "threshold swaps: [llength $swaps] of $tried tried, $undone undone for slew or capacitance"
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

set hold_file [open $out_dir/hold_removed.tsv w]
puts $hold_file "instance\tcell\tdelay_slow_ps\tdelay_fast_ps"
foreach row [lsort -index 0 [concat $east_removed $taken]] {
  puts $hold_file [join $row \t]
}
close $hold_file
