source [file join [file dirname [info script]] common.tcl]

# masters of the released flip-flops and latches, which the patched netlist takes over
read_db $::env(FLOW_IN)
set masters_file [open $out_dir/released_masters.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    puts $masters_file "[$inst getName]\t[$master getName]"
  }
}
close $masters_file
