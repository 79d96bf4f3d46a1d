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
set ::clock_tree_built 1

# The views are timed from copies of the constraints without set_driving_cell, since a driver
# at the block's clock pin would be counted into every arc of the view.
set ::env(SDC) $::env(HANDOFF_SDC)
read_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing

set mode [file rootname [file tail $::env(HANDOFF_SDC)]]
write_timing_model -corner $corner -library_name ${top}_${mode}_$corner $out_dir/${top}_${mode}_$corner.lib
if {$corner eq "slow" && $::env(HANDOFF_FIRST)} {
  write_spef $out_dir/$top.spef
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
