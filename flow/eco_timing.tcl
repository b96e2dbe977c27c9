# Timing of an ECO database in one mode and one corner (CORNERS), from its extraction read back as SPEF
source $::env(FLOW_SOURCE)/platform.tcl
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)

# One mode a session, read after the parasitics (flow/routed.tcl). A mode is never loaded over
# another: replacing the csr clock and its port budgets in one session crashed OpenSTA.
source $::env(FLOW_SOURCE)/routed.tcl
open_routed $::env(TIMING_DATABASE)
set block [ord::get_db_block]

source $::env(FLOW_SOURCE)/eco_swaps.tcl
if {[info exists ::env(TIMING_SWAPS)]} {
  foreach list $::env(TIMING_SWAPS) {
    apply_swaps $block $list
  }
}

# parasitics
# This session writes no database, so it may extract when the SPEF is missing.
set spef $::env(TIMING_SPEF)
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_routed_spef $spef
read_routed_constraints $mode

set label "$mode [lindex $corners 0]"
puts "eco timing $label:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach side {max min} {
  set failing [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts "eco timing $label: [llength $failing] endpoints below 0 ps ($side)"
}
report_checks -path_delay min -group_path_count 3 -format end

# tie nets
# The slowest edge on each net that a tie cell drives.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set slew 0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    lappend tie_slews [list $slew [$net getName] [llength [$net getITerms]] [llength [$net getBTerms]]]
  }
}
set tie_slews [lsort -real -decreasing -index 0 $tie_slews]
puts "eco timing $label: [llength $tie_slews] tie nets, slowest edges:"
foreach entry [lrange $tie_slews 0 4] {
  lassign $entry slew net pins ports
  puts [format "  %8.1f ps  %s (%d cell pins, %d ports)" $slew $net $pins $ports]
}

# clock pins
set clock_slews {}
foreach pin [sta::all_registers -clock_pins] {
  lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
puts "eco timing $label: slowest clock pin edges:"
foreach entry [lrange [lsort -real -decreasing -index 0 $clock_slews] 0 2] {
  puts [format "  %6.1f ps  %s" {*}$entry]
}

# AXI4-Lite inputs in shift
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the shift
# constraints leave the csr registers untimed here, while sign-off times them. In shift those
# inputs count from the mean arrival of clk, so the functional session reads their hold with a
# second minimum delay from clk. It comes last, since OpenSTA cannot remove it again.
if {$mode eq "func"} {
  set csr_inputs [get_ports -filter "direction == input" csr_*]
  set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $csr_inputs
  set failing [find_timing_paths -from $csr_inputs -path_delay min -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0]
  set worst [find_timing_paths -from $csr_inputs -path_delay min]
  puts [format "eco timing %s: AXI4-Lite inputs timed from clk as in shift, hold %.1f ps, %d endpoints below 0 ps" \
    $label [sta::time_sta_ui [$worst slack]] [llength $failing]]
  report_checks -from $csr_inputs -path_delay min -group_path_count 3 -format end
}
