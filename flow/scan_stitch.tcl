source [file join [file dirname [info script]] common.tcl]

load_stage
set block [ord::get_db_block]
set db [ord::get_db]

# scan flip-flops with their place and clock root
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [um $x] [um $y] [clock_root [$inst findITerm CLK]]]
}
set total [llength $flops]
if {$total < $scan_chains} {
  error "$total scan flip-flops for $scan_chains chains"
}

# The northern half of the flip-flops by height takes chains 0 to 7, the southern half 8 to 15.
# Each half is cut into eight columns of equal count, and each column runs as a serpentine in
# bands of one root at a time, so that a chain changes trees as seldom as it can.
set by_height [lsort -real -decreasing -index 2 $flops]
set north_count [expr {($total + 1) / 2}]
set halves [list [lrange $by_height 0 $north_count-1] [lrange $by_height $north_count end]]
set per_half [expr {$scan_chains / 2}]
set chains {}
foreach half $halves {
  set by_x [lsort -real -index 1 $half]
  set count [llength $by_x]
  for {set column 0} {$column < $per_half} {incr column} {
    set first [expr {$column * $count / $per_half}]
    set last [expr {($column + 1) * $count / $per_half - 1}]
    set keyed {}
    foreach flop [lrange $by_x $first $last] {
      lassign $flop inst x y root
      set band [expr {int(floor($y / $scan_band_height))}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $root $band $along $flop]
    }
    set ordered {}
    foreach key [lsort -dictionary -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {
      lappend ordered [lindex $key 3]
    }
    lappend chains $ordered
  }
}

# stitch: scan_in[k], then each flop's SI from the one before, then scan_out[k]
set scan_out_tie_nets {}
set lockups 0
set list_file [open $out_dir/scan_chains.tsv w]
puts $list_file "chain\tposition\tinstance\tcell\tclock_root"
set lockup_master [$db findMaster $scan_lockup_cell]
set chain 0
foreach ordered $chains {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $net
  }
  set previous_root ""
  set previous_clock "NULL"
  set position 0
  foreach flop $ordered {
    lassign $flop inst x y root
    if {$previous_root ne "" && $root ne $previous_root} {
      # a latch open while the launching clock is low holds the bit across the change of tree
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $previous_clock
      $latch setLocation [dbu $x] [dbu $y]
      $latch setPlacementStatus PLACED
      set net [output_net $latch Q]
      puts $list_file "$chain\t$position\t[$latch getName]\t$scan_lockup_cell\t$previous_root"
      incr position
      incr lockups
    }
    [$inst findITerm SI] connect $net
    puts $list_file "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$root"
    set net [output_net $inst QN]
    set previous_root $root
    set previous_clock [[$inst findITerm CLK] getNet]
    incr position
  }
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    lappend scan_out_tie_nets $tie_net
  }
  $out_term connect $net
  incr chain
}
close $list_file

# tie cells left without a load go
foreach net [lsort -unique $scan_out_tie_nets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}

set lengths [lmap ordered $chains {llength $ordered}]
puts "scan chains: $scan_chains, flip-flops: $total, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], lockup latches: $lockups"

global_connect
save_stage
