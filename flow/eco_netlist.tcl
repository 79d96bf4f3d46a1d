source [file join [file dirname [info script]] common.tcl]

# ECO 1, netlist change: the released layout takes on the patched netlist, brought to the
# released scan form by eco_target.tcl. Cells and wires that still serve stay where they are;
# new cells get a place near their neighbours, which the next stage makes legal.
load_stage
set block [ord::get_db_block]
set ::eco_target $::env(ECO_TARGET)
remove_fillers

# why each register changes, by name; a changed register that matches none stops the stage
set reasons {
  {u_port[01].u_sw_tx.g_spare*}
    {spare registers, two beats in send order behind the transmit registers}
  {u_port[01].u_sw_tx.spare_*}
    {count and pointers of the spare registers}
  {u_port[01].u_sw_tx.take_*}
    {registered selects of the transmit registers' input, a copy for each 64-bit slice}
  {u_port[01].u_sw_tx.read_*}
    {read side: a bank read only for a beat that has a place, running ahead across the payload end}
  {u_port[01].u_sw_tx.next_started*}
    {read side: the payload in the record register has been started}
  {u_port[01].u_sw_tx.send_slot*}
    {the slot address now comes from the read side}
  {u_port[01].u_sw_tx.flight_*}
    {the read after a stall is no longer rewound}
  {u_port[01].u_sw_tx.g_tx*}
    {transmit registers take the oldest spare beat before the arriving one}
  {u_port[01].u_sw_tx.tx_*}
    {transmit valid and last follow the spare beats}
  {u_port[01].u_sw_tx.sending* u_port[01].u_sw_tx.load_beat* u_port[01].u_sw_tx.send_last_beat*}
    {payload being sent: a data beat may come from a spare register}
  {u_port[01].u_sw_tx.slot_free*}
    {slot release follows the transmit registers}
  {u_port[01].u_sw_tx.credits* u_port[01].u_sw_tx.credit_pulse*}
    {transmit credits: a header is sent only once its first data beat has been read}
  {u_port[01].u_sw_tx.next_valid* u_port[01].u_sw_tx.record_* u_port[01].u_sw_tx.fetch_* u_port[01].u_sw_tx.waiting*}
    {record fetch: the record register is freed by a header, which now waits for its first read}
  {u_port[01].u_ob_aligner.beat_urgent*}
    {a write no longer displaces a read, so the aligner's urgent flag goes}
  {u_port[01].u_pack_queue.*}
    {packing banks: a waiting write takes the first cycle without a read}
  {u_port[01].u_ob_aligner.merge_count* u_port[01].u_ob_aligner.read_pointer* u_port[01].u_ob_aligner.ready*}
    {merge buffer: its pop follows the new write arbitration}
  {u_port[01].u_ob_aligner.write_pointer* u_port[01].u_ob_aligner.entry_*}
    {merge buffer: its write shares decode logic with the pop, which synthesis rebuilt}
}

proc reason_of {name} {
  foreach {patterns reason} $::reasons {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $reason
      }
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# the registers, macros and ports that a cell's outputs reach through logic
proc reached {inst} {
  set found {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set next [$load getInst]
        set next_name [$next getName]
        if {[dict exists $seen $next_name]} {
          continue
        }
        dict set seen $next_name 1
        if {[is_register $next]} {
          lappend found $next_name
        } else {
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [$net getName]
      } else {
        lappend inputs [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $inputs $outputs [is_register $inst]]
  }
  return $cells
}

# the same walk on a snapshot, for cells that are no longer in the design
proc reached_in {cells loads name} {
  set found {}
  set seen [dict create]
  set queue [list $name]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach net [lindex [dict get $cells $current] 2] {
      if {![dict exists $loads $net]} {
        lappend found $net
        continue
      }
      foreach next [dict get $loads $net] {
        if {[dict exists $seen $next]} {
          continue
        }
        dict set seen $next 1
        if {[lindex [dict get $cells $next] 3]} {
          lappend found $next
        } else {
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $found]
}

set before [snapshot]

set loads_before [dict create]
dict for {name entry} $before {
  foreach {pin net} [lindex $entry 1] {
    dict lappend loads_before $net $name
  }
}

source_hook eco_netlist
set after [snapshot]

set added {}
set removed {}
set resized {}
set rewired {}
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $entry 0]} {
    lappend resized $name
  } elseif {[lindex [dict get $before $name] 1] ne [lindex $entry 1]} {
    lappend rewired $name
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
if {![llength $added] && ![llength $removed]} {
  error "the netlist is unchanged: the layout did not take on the patched netlist"
}

# every register that the change adds, removes or feeds differently, with its reason
set explained [dict create]
set unexplained {}
proc account {name what} {
  if {[string match {scan_*} $name] || [string match {sw[01]_*} $name] || [string match {lk[01]_*} $name]} {
    set reason "port"
  } else {
    set reason [reason_of $name]
  }
  if {$reason eq ""} {
    lappend ::unexplained "$what $name"
    return
  }
  dict lappend ::explained $reason "$what $name"
}
foreach name $added {
  set inst [$block findInst $name]
  if {[is_register $inst]} {
    account $name "new register"
  } else {
    foreach end [reached $inst] {
      account $end "new logic into"
    }
  }
}
foreach name $removed {
  if {[lindex [dict get $before $name] 3]} {
    account $name "register removed"
  } else {
    foreach end [reached_in $before $loads_before $name] {
      account $end "logic removed from"
    }
  }
}
foreach name [concat $resized $rewired] {
  set inst [$block findInst $name]
  if {[is_register $inst]} {
    account $name "register rewired"
  } else {
    foreach end [reached $inst] {
      account $end "rewired logic into"
    }
  }
}

puts "ECO 1 netlist change: [llength $added] cells added, [llength $removed] removed,\
  [llength $resized] resized, [llength $rewired] rewired"
dict for {reason items} $explained {
  set items [lsort -unique $items]
  puts "  $reason: [llength $items] items"
  foreach item [lrange $items 0 3] {
    puts "    $item"
  }
}
if {[llength $unexplained]} {
  puts "changes without a reason:"
  foreach item [lsort -unique $unexplained] {
    puts "  $item"
  }
  error "[llength [lsort -unique $unexplained]] changes have no reason"
}

set change_file [open $out_dir/eco_changes.tsv w]
puts $change_file "change\tcell\tmaster"
foreach {kind names} [list added $added removed $removed resized $resized rewired $rewired] {
  foreach name [lsort $names] {
    set entry [expr {[dict exists $after $name] ? [dict get $after $name] : [dict get $before $name]}]
    puts $change_file "$kind\t$name\t[lindex $entry 0]"
  }
}
close $change_file

save_stage
