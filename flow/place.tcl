source [file join [file dirname [info script]] common.tcl]

load_stage
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)

# Every port that switches gets a buffer. This comes before the router's own settings, under which
# ports with a delay and a driver would get none.
buffer_ports
source_hook place

# clock wires are estimated on M5, where the tree's upper levels will run
set_wire_rc -clock -layer M5

# The wrapper cells of the clock and reset paths keep their cells. The two delay cells of each
# scan leg are of a size that the dont-use list bars, and their match with the divider is derived.
set_dont_touch [get_cells $clock_wrappers]

# clock path cells
# The wrappers name RVT cells, and the tree is built of SLVT buffers. RVT cells gain more delay
# than SLVT from the fast corner to the slow one, so with RVT gates in some branches a tree
# balanced at one corner is skewed at the other, and the RVT cells added about 50 ps to the
# insertion delay. Every cell on a clock path is swapped to its SLVT twin, and each clock gate,
# which drives a subtree of its own, to a stronger size.
set block [ord::get_db_block]
set swapped 0
foreach cell [get_cells $clock_path_cells] {
  set inst [$block findInst [get_full_name $cell]]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set new_master $clock_gate_cell
  } else {
    regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} new_master
  }
  if {$new_master ne $master} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $new_master]
    $inst setDoNotTouch 1
    incr swapped
  }
}
puts "clock path cells on SLVT: $swapped swapped"

# The divided clocks are defined on the buffers after the dividers, so the timer takes the way
# from each divider to its buffer for data and repair would buffer it. Each buffer therefore gets
# an inverter of its own beside it, apart from the divider's logic, and the divider, that inverter
# and their nets are sized here and held as they are, because every ps there adds to the pclk
# insertion delay.
set block [ord::get_db_block]
foreach buffer {u_clkgen.u_div2_buf.u_buf u_clkgen.u_div4_buf.u_buf} {
  set buffer_input [[$block findInst $buffer] findITerm A]
  set inverter "NULL"
  foreach iterm [[$buffer_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inverter [$iterm getInst]
    }
  }
  if {$inverter eq "NULL" || ![string match INV* [[$inverter getMaster] getName]]} {
    error "$buffer is not driven by an inverter"
  }
  set divider_net [[$inverter findITerm A] getNet]
  set divider "NULL"
  foreach iterm [$divider_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set divider [$iterm getInst]
    }
  }
  if {$divider eq "NULL" || ![string match DFFHQN* [[$divider getMaster] getName]]} {
    error "$buffer is not fed by a divider register"
  }
  $divider swapMaster [[ord::get_db] findMaster $divider_register_cell]

  set clock_inverter [odb::dbInst_create $block [[ord::get_db] findMaster $divider_inverter_cell] "[$divider getName]_clock_inverter"]
  set clock_net [odb::dbNet_create $block "[$divider getName]_clock"]
  [$clock_inverter findITerm A] connect $divider_net
  [$clock_inverter findITerm Y] connect $clock_net
  [$block findInst $buffer] setDoNotTouch 0
  $buffer_input disconnect
  $buffer_input connect $clock_net
  [$block findInst $buffer] setDoNotTouch 1
  set_dont_touch [get_cells [list [$divider getName] [$clock_inverter getName]]]
  set_dont_touch [get_nets [list [$divider_net getName] [$clock_net getName]]]
}
global_connect

# clock cluster
# The clock path of the clock generator is placed beside the clk_sw pin at the west end of the
# midline and held there while the logic is placed. Each port's two legs stand side by side, one
# row above and one below the dividers, so that both divided clocks reach their legs alike.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set pin_box [[lindex [[$block findBTerm clk_sw] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set cluster_x [snap_up [expr {[um [$core_box xMin]] + $clock_cluster_offset}] $site_width]
set cluster_y [expr {[um [$core_box yMin]] + floor(([um [$pin_box yMin]] - [um [$core_box yMin]]) / $row_height) * $row_height}]
set middle_row [concat {u_clkgen.u_clk_mux.u_select_inv u_clkgen.u_clk_mux.u_mux} $clock_dividers \
  [lmap name $clock_dividers {string cat $name _clock_inverter}]]
set leg_rows {
  1 {u_clkgen.u_pclk0_leg0.u_icg u_clkgen.u_pclk0_leg1.u_icg u_clkgen.u_pclk0_or.u_or
     u_clkgen.u_pclk0_scan_delay0.u_delay u_clkgen.u_pclk0_scan_delay1.u_delay
     u_clkgen.u_pclk0_mux.u_select_inv u_clkgen.u_pclk0_mux.u_mux}
  -1 {u_clkgen.u_pclk1_leg0.u_icg u_clkgen.u_pclk1_leg1.u_icg u_clkgen.u_pclk1_or.u_or
     u_clkgen.u_pclk1_scan_delay0.u_delay u_clkgen.u_pclk1_scan_delay1.u_delay
     u_clkgen.u_pclk1_mux.u_select_inv u_clkgen.u_pclk1_mux.u_mux}
}

proc find_inst {pattern} {
  set found [get_cells $pattern]
  if {[llength $found] != 1} {
    error "clock cluster: $pattern matches [llength $found] cells"
  }
  return [[ord::get_db_block] findInst [get_full_name $found]]
}

proc place_cluster_cell {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus LOCKED
  return [expr {$x + [snap_up [um [[$inst getMaster] getWidth]] $::site_width]}]
}

set cluster {}
set x $cluster_x
foreach pattern $middle_row {
  set inst [find_inst $pattern]
  set x [place_cluster_cell $inst $x $cluster_y]
  lappend cluster $inst
}
set legs_x $x
foreach {row patterns} $leg_rows {
  set x $legs_x
  foreach pattern $patterns {
    set inst [find_inst $pattern]
    set x [place_cluster_cell $inst $x [expr {$cluster_y + $row * $row_height}]]
    lappend cluster $inst
  }
}
# each divider buffer sits between the two legs that it drives
set leg_width [snap_up [um [[[find_inst u_clkgen.u_pclk0_leg0.u_icg] getMaster] getWidth]] $site_width]
place_cluster_cell [find_inst u_clkgen.u_div2_buf.u_buf] $legs_x $cluster_y
place_cluster_cell [find_inst u_clkgen.u_div4_buf.u_buf] [expr {$legs_x + $leg_width}] $cluster_y
lappend cluster [find_inst u_clkgen.u_div2_buf.u_buf] [find_inst u_clkgen.u_div4_buf.u_buf]

# switch reset synchronizer
# Its output reaches the east ready and credit pins within the cycle, against their 400 ps
# budget, so it is held beside the rst_sw_n pin on the east edge.
set pin_box [[lindex [[$block findBTerm rst_sw_n] getBPins] 0] getBBox]
set reset_y [expr {[um [$core_box yMin]] + floor(([um [$pin_box yMin]] - [um [$core_box yMin]]) / $row_height) * $row_height}]
set x [snap_up [expr {[um [$core_box xMax]] - $reset_cluster_offset}] $site_width]
foreach pattern {u_rstgen.u_switch_sync.u_stage1 u_rstgen.u_switch_sync.u_stage2} {
  set inst [find_inst $pattern]
  set x [place_cluster_cell $inst $x $reset_y]
  lappend cluster $inst
}

# timing-driven placement from the places that the scan chains were ordered by
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density
foreach inst $cluster {
  $inst setPlacementStatus PLACED
}

# scan_en may be held by case analysis, and still needs its buffer tree
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

check_macros
check_supplies
estimate_parasitics -placement
check_unconstrained

# the scan enable reaches its flip-flops through a buffer tree
set enable_loads [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr enable_loads [[[$inst findITerm SE] getNet] getName]
  }
}
set widest [tcl::mathfunc::max {*}[dict values $enable_loads]]
puts "scan enable: [dict size $enable_loads] leaf nets, at most $widest flip-flops on one"
if {$widest > $scan_enable_fanout} {
  error "a scan enable net drives $widest flip-flops"
}

report_worst_slack -max
report_tns
report_design_area

# threshold mix, by the flavour at the end of each cell name
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
    incr cells
  }
}
puts [format "threshold mix: LVT %d, RVT %d, SLVT %d (%.1f%% of %d cells)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $cells}] $cells]

save_stage
write_verilog -remove_cells [list $tap_cell] $out_dir/$top.v
