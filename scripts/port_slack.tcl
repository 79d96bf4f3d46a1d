set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# one corner a session, with the SDC read after the parasitics, as sign-off's timing reads them
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {![file exists $::env(CHECK_SPEF)]} {
  error "no parasitics at $::env(CHECK_SPEF)"
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# worst setup and hold of the paths from each named input, with the endpoint that sets them
foreach pattern $::env(SLACK_PORTS) {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    error "no port matches $pattern"
  }
  foreach port $ports {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        error "no $check path from [get_full_name $port]"
      }
      set path [lindex $paths 0]
      puts [format "%-12s %-5s %-16s %-6s %8.1f ps  at %s" $mode $corner [get_full_name $port] $check \
        [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
    }
  }
}
