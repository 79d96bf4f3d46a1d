source [file join [file dirname [info script]] common.tcl]

# The patched netlist is brought to the form of the released database before the layout takes
# it on: flip-flops become the scan cells that the released layout has, and the released chains
# are stitched through them again, so that the change touches functional logic alone. Flip-flops
# that the patch adds stay off the chains until they are placed.
read_lefs
read_libraries
read_verilog $::env(ECO_NETLIST)
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# released masters of the flip-flops and latches, as the routed layout has them
set released [dict create]
set masters_file [open $::env(ECO_MASTERS)]
while {[gets $masters_file line] >= 0} {
  lassign [split $line \t] name master
  dict set released $name $master
}
close $masters_file

# scan cells
set swapped 0
set new_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    continue
  }
  if {[dict exists $released $name]} {
    set scan_name [dict get $released $name]
  } else {
    set scan_name SDFHx${drive}_ASAP7_75t_$flavour
    lappend new_flops $name
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL" || ![string match SDFH* $scan_name]} {
    error "no scan cell $scan_name for $name"
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "flip-flops made scan cells: $swapped, of them new: [llength $new_flops]"

# released chains, in their order, through the flip-flops that the patch keeps
set chains [dict create]
set chains_file [open $::env(ECO_CHAINS)]
gets $chains_file
while {[gets $chains_file line] >= 0} {
  lassign [split $line \t] chain position name cell root
  dict lappend chains $chain [list $name $cell]
}
close $chains_file

set dropped {}
set scan_out_tie_nets {}
dict for {chain members} $chains {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $net
  }
  set previous_clock "NULL"
  foreach member $members {
    lassign $member name cell
    if {[string match DLL* $cell]} {
      set latch [odb::dbInst_create $block [$db findMaster [dict get $released $name]] $name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $previous_clock
      set net [output_net $latch Q]
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend dropped $name
      continue
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous_clock [[$inst findITerm CLK] getNet]
  }
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    lappend scan_out_tie_nets $tie_net
  }
  $out_term connect $net
}
foreach net [lsort -unique $scan_out_tie_nets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}
puts "released chain members that the patch removes: [llength $dropped]"
foreach name $dropped {
  puts "  removed from its chain: $name"
}

set new_file [open $out_dir/new_flops.txt w]
foreach name [lsort $new_flops] {
  puts $new_file $name
}
close $new_file

write_db $out_dir/target.odb
