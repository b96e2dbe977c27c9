# Edits of the routed ECO and their placement, up to the nets that lose their wires (flow/eco_route.tcl)

# every signal net's pins, with the master and place of each instance
proc net_pins {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# an ASAP7 master without its Vt
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}

open_routed $::env(ECO_SOURCE)
set block [ord::get_db_block]
if {[info exists ::env(ECO_SWAPS)]} {
  foreach list $::env(ECO_SWAPS) {
    apply_swaps $block $list
  }
}

# Timing before the edits comes from the source's own extraction, read as sign-off reads it. The
# stage itself never extracts before it writes the database: a database written after
# extract_parasitics lost 15 of the router's M2 patches in its DEF and GDS. The constraints come
# after the parasitics (flow/routed.tcl); the kit update's edits time nothing and read no SPEF.
if {[info exists ::env(ECO_SOURCE_SPEF)]} {
  read_routed_spef $::env(ECO_SOURCE_SPEF)
  read_routed_constraints $mode
  puts "eco route before the edits, $corner corner:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
} else {
  read_routed_constraints $mode none
}

set masters_before [masters $block]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins $block]

# edits
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
source $::env(ECO_EDITS)

# placement of new, moved and resized cells
# Every other placed cell is locked for the legalizer, so that only the changed cells move, and
# placed again afterwards.
set held {}
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    lappend added $inst
    continue
  }
  set before [dict get $masters_before $name]
  if {[footprint $before] ne [footprint $master]} {
    lappend resized [list $name $before $master]
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED" &&
      [dict get $places_before $name] eq [list [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  error "eco route: $message"
}

set added_masters {}
foreach inst $added {
  dict incr added_masters [[$inst getMaster] getName]
}
puts "eco route: [llength $added] cells added"
dict for {master count} $added_masters {
  puts "  $count $master"
}
puts "eco route: [llength $resized] cells resized"
foreach change $resized {
  puts "  [join $change { }]"
}

# nets to route again
# A net whose pins changed, or whose cells moved, loses its wires; the router keeps every other
# wire as it is.
set pins_after [net_pins $block]
set rerouted {}
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
# An earlier session of the stage (ECO_PRIOR_NETS) has taken the wires of its nets already.
if {[info exists ::env(ECO_PRIOR_NETS)]} {
  set input [open $::env(ECO_PRIOR_NETS)]
  set rerouted [lsort -unique [concat $rerouted [split [string trim [read $input]] "\n"]]]
  close $input
}
set output [open ${target}_nets.txt w]
puts $output [join [lsort $rerouted] "\n"]
close $output
puts "eco route: [llength $rerouted] nets to route again, listed in ${target}_nets.txt"

global_route -end_incremental -congestion_report_file ${target}_congestion.rpt
