source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco3_settings.tcl]

# ECO 3, ready inputs, the plan: the spare flip-flops move the mean clk_sw arrival that every east
# input is timed against, and with it the register that sign-off takes as the reference, which
# can cost the east inputs up to 2.5 ps of setup with no data path changed. A ready input whose
# worst path sets the block's worst setup gets back the delay of a repair buffer on that path:
# the path's gate behind the buffer takes the buffer's input net, where an inverter or a buffer
# drives that net. This runs in the open timer on the spares stage's DEF with extracted wires, in
# func_gen2x2 at the slow corner, and writes the list that the next stage applies.
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_lefs
read_def $::env(ECO3_DEF)
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/ready.spef
read_spef $out_dir/ready.spef
file delete $out_dir/ready.spef
read_constraints
set_propagated_clock [all_clocks]

set block_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "block worst setup: %.1f ps" $block_worst]

set list_file [open $out_dir/ready_bypass.tsv w]
puts $list_file "port\tslack_ps\tbuffer\tload\tpin\tnet_before\tnet_after"
foreach port [get_ports {sw*_tx_ready}] {
  set name [get_full_name $port]
  set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
  set slack [get_property $path slack]
  puts [format "%s: worst setup %.1f ps" $name $slack]
  if {$slack > $block_worst + $ready_bypass_window} {
    continue
  }

  # the path's pins from the port on
  set pins [[$path path] pins]
  if {![[lindex $pins 0] is_top_level_port]} {
    set pins [lreverse $pins]
  }
  if {![[lindex $pins 0] is_top_level_port]} {
    error "$name: the worst path does not start at the port"
  }
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    set pin [lindex $pins $i]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match input* [$inst getName]]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || ![regexp {^(INV|BUF)} [$driver getName]]} {
      continue
    }

    # the next pin of the path is the buffer's load on it
    set load_pin [lindex $pins [expr {$i + 1}]]
    set load [sta::sta_to_db_inst [$load_pin instance]]
    if {$load eq $inst} {
      error "$name: the path's pins are out of order at [$inst getName]"
    }
    set pin_name [get_property $load_pin lib_pin_name]
    set out_net [[$load findITerm $pin_name] getNet]
    puts $list_file [join [list $name [format %.1f $slack] [$inst getName] [$load getName] $pin_name \
      [$out_net getName] [$in_net getName]] \t]
    puts "$name: [$load getName]/$pin_name to move from [$inst getName]'s output to [$in_net getName]"
    break
  }
}
close $list_file
