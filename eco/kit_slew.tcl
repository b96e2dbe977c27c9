# Kit update: slew guard on the routed ECO database, at the slow corner under the kit's wire RC.
# The update's wire capacitance slows every edge: on kit-2 the net of a BUFx5 repair buffer in
# u_bipred_avg, with 70 loads, went from 309 ps to 320.7 ps at six of its loads, against the
# limit of 320 ps. The driver of each input pin whose edge comes within the guard of the limit
# takes SLVT, which drives harder from the same outline, so no cell moves and no wire changes.
# One session at the slow corner; writes a list of swaps (flow/eco_swaps.tcl).
source $::env(FLOW_SOURCE)/platform.tcl
set ::clock_tree_built 1
source $::env(FLOW_SOURCE)/routed.tcl
open_routed $::env(ECO_DATABASE)
set block [ord::get_db_block]
source $::env(FLOW_SOURCE)/eco_swaps.tcl
set rules [kit_wire_rc]
foreach list $::env(ECO_EARLIER) {
  apply_swaps $block $flow_dir/$list
}
set before [masters $block]
if {[lindex $corners 0] ne "slow" || [llength $corners] != 1} {
  error "kit slew: run at the slow corner alone, not $corners"
}

# The guard: 5% below the limit of 320 ps (constraints), more than the 3.8% by which the
# update raised the worst edge.
set slew_limit 320.0
set slew_guard [expr {0.95 * $slew_limit}]

extract_parasitics -ext_model_file $rules
write_spef $flow_dir/kit_slew_before.spef
read_routed_spef $flow_dir/kit_slew_before.spef
read_routed_constraints $mode

# input pins of standard cells whose edge at the slow corner is above the guard
proc slow_pins {guard} {
  set found {}
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $guard} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

set pins [slow_pins $slew_guard]
puts "kit slew: [llength $pins] input pins above [format %.1f $slew_guard] ps at the slow corner"
if {[llength $pins] > 0} {
  puts "kit slew: worst [lindex $pins 0 0], [format %.1f [lindex $pins 0 1]] ps"
}
set drivers {}
foreach entry $pins {
  set net [[sta::sta_to_db_pin [get_pins [lindex $entry 0]]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "kit slew: net [$net getName] has no driving cell"
  }
  dict set drivers [[$driver getInst] getName] [$driver getInst]
}
set swapped 0
dict for {name inst} $drivers {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base vt]} {
    error "kit slew: driver $name is a [$master getName], which has no Vt twin"
  }
  if {$vt eq "SL"} {
    puts "kit slew: driver $name is a [$master getName] already"
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  puts "kit slew: driver $name goes from [$master getName] to [$twin getName]"
  $inst swapMaster $twin
  incr swapped
}
puts "kit slew: $swapped drivers swapped to SLVT"

# after the swaps: every pin above the guard is reported again, and one above the limit stops
# the stage
set left [slow_pins $slew_guard]
puts "kit slew: [llength $left] input pins above the guard after the swaps"
foreach entry $left {
  puts "kit slew: [lindex $entry 0] [format %.1f [lindex $entry 1]] ps"
  if {[lindex $entry 1] > $slew_limit} {
    error "kit slew: [lindex $entry 0] stays above the limit"
  }
}
write_swaps $block $before $flow_dir/$::env(ECO_TARGET)
