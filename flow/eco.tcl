# Vt-only timing ECO of affine_mc on the routed database, one corner a session (CORNERS)
# The three Vt flavours of an ASAP7 cell share its outline and pins, so a swap keeps every cell
# in place and every wire as it is, and the routed parasitics stay valid. At the slow corner,
# cells of failing setup paths take a faster Vt, and the driver of a clock pin with a slow edge
# takes SLVT; at the fast corner, cells of failing hold paths take a slower Vt. A session holds
# one corner, since with both the fast corner takes the slow latency up to the csr clock gate
# and clk_csr paths read up to 117 ps of false hold misses.
# The stage writes its swaps as a list, and the final stage applies every list to the routed
# database: a database written after extraction lost 15 of the router's M2 patches in its DEF
# and GDS (sign-off's lvs, gds/wires).
source $::env(FLOW_SOURCE)/platform.tcl
set ::clock_tree_built 1
source $::env(FLOW_SOURCE)/routed.tcl
open_routed [expr {[info exists ::env(ECO_DATABASE)] ? $::env(ECO_DATABASE) : "$flow_dir/route.odb"}]
set block [ord::get_db_block]
set target [file rootname $::env(ECO_TARGET)]
set corner [lindex $corners 0]
source $::env(FLOW_SOURCE)/eco_swaps.tcl
set rules [kit_wire_rc]
foreach list $::env(ECO_EARLIER) {
  apply_swaps $block $flow_dir/$list
}
set route_masters [masters $block]

# margins
# The frozen design keeps 20 ps of setup slack at the slow corner for the kit update's wire
# capacitance, read with the extraction that sign-off uses; the repair aims a little higher for
# the hold swaps that follow it.
set setup_margin 25
# Sign-off reads hold at the fast corner as this session does.
set hold_margin 3
# A cell slowed for hold must leave its paths this much setup slack at the fast corner, where
# setup slack is about twice the slow corner's.
set hold_setup_floor 250
# A clock pin's edge may take 60 ps at the typical corner; the slow corner's clock edges are as
# slow or slower.
set clock_slew_slow 60

# Parasitics come from the flow's own extraction, written as SPEF and read back, which is how
# sign-off reads them: on route-1 the annotation in memory of the same extraction gave 34 ps
# more setup slack at the slow corner than its SPEF did (+34.9 against +1.2 ps). The constraints
# follow them (flow/routed.tcl).
proc read_routed_parasitics {spef} {
  global rules mode
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_routed_spef $spef
  read_routed_constraints $mode
}

proc report_state {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# the same cell in another Vt, or NULL
proc vt_twin {master vt} {
  if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base]} {
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  }
  return NULL
}

proc vt_of {master} {
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt
  return $vt
}

# Cells of the failing paths, with their stage delays: {delay inst output} for each cell on
# each path. The paths are turned into pin lists before anything else is
# asked of the timer, since a query or a change can retime and free them.
proc failing_stages {delay_type margin} {
  set ends [find_timing_paths -path_delay $delay_type -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $margin]
  set pin_lists {}
  foreach path_end $ends {
    lappend pin_lists [[$path_end path] pins]
  }
  unset ends
  set side [expr {$delay_type eq "max" ? "max" : "min"}]
  set paths {}
  foreach pins $pin_lists {
    set stages {}
    for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
      set output [sta::sta_to_db_pin [lindex $pins $i]]
      set input [sta::sta_to_db_pin [lindex $pins [expr {$i + 1}]]]
      if {$output eq "NULL" || $input eq "NULL" || ![$output isOutputSignal]} {
        continue
      }
      # A path from an input port starts at its reference register's clock pin, so its pins
      # include the clock tree, whose cells stay as they are.
      # Flip-flops count only for hold, where a slower launch helps; clock gates never.
      set inst [$output getInst]
      set master [$inst getMaster]
      if {[$input getInst] ne $inst || [$master isBlock] || [string match ICG* [$master getName]] ||
          ([$master isSequential] && $delay_type eq "max") ||
          [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set out_pin [lindex $pins $i]
      set in_pin [lindex $pins [expr {$i + 1}]]
      set out_time [tcl::mathfunc::$side [get_property $out_pin arrival_${side}_rise] \
                                           [get_property $out_pin arrival_${side}_fall]]
      set in_time [tcl::mathfunc::$side [get_property $in_pin arrival_${side}_rise] \
                                          [get_property $in_pin arrival_${side}_fall]]
      lappend stages [list [expr {$out_time - $in_time}] $inst $out_pin]
    }
    lappend paths [lsort -real -decreasing -index 0 $stages]
  }
  return $paths
}

# Setup: on each failing path the two slowest cells that are not yet SLVT take SLVT, round by
# round, until every path has the margin or none has a cell left.
proc repair_setup_by_vt {margin} {
  set swapped 0
  for {set round 0} {$round < 60} {incr round} {
    set paths [failing_stages max $margin]
    if {![llength $paths]} {
      break
    }
    set taken {}
    foreach stages $paths {
      set picked 0
      foreach stage $stages {
        set inst [lindex $stage 1]
        if {$picked == 2 || [dict exists $taken [$inst getName]] ||
            [vt_of [$inst getMaster]] eq "SL" || [vt_twin [$inst getMaster] SL] eq "NULL"} {
          continue
        }
        dict set taken [$inst getName] 1
        $inst swapMaster [vt_twin [$inst getMaster] SL]
        incr swapped
        incr picked
      }
    }
    if {![dict size $taken]} {
      puts "eco: [llength $paths] paths below $margin ps of setup slack have no cell left to swap"
      break
    }
  }
  puts "eco: $swapped cells swapped to SLVT for setup"
}

# Hold: on each failing path the fastest cell that can slow down takes the next slower Vt
# (SLVT to LVT, LVT to RVT), round by round, if its output keeps the setup floor.
proc repair_hold_by_vt {margin setup_floor} {
  set slower {SL L L R}
  set swapped 0
  for {set round 0} {$round < 30} {incr round} {
    set paths [failing_stages min $margin]
    if {![llength $paths]} {
      break
    }
    set taken {}
    foreach stages $paths {
      foreach stage $stages {
        set inst [lindex $stage 1]
        set vt [vt_of [$inst getMaster]]
        if {[dict exists $taken [$inst getName]] || ![dict exists $slower $vt]} {
          continue
        }
        set twin [vt_twin [$inst getMaster] [dict get $slower $vt]]
        set setup_slack [get_property [lindex $stage 2] slack_max]
        if {$twin eq "NULL" || $setup_slack < $setup_floor} {
          continue
        }
        dict set taken [$inst getName] 1
        $inst swapMaster $twin
        incr swapped
        break
      }
    }
    if {![dict size $taken]} {
      puts "eco: [llength $paths] paths below $margin ps of hold slack have no cell left to slow"
      break
    }
  }
  puts "eco: $swapped cells swapped to a slower Vt for hold"
}

read_routed_parasitics $flow_dir/${target}_before.spef
report_state "start"

# Registers of port paths, by their clock pins: the ends of timed paths from the inputs and the
# starts of timed paths to the outputs.
proc port_register_clock_pins {latencies} {
  set clock_pins {}
  dict for {pin corners} $latencies {
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
  set found {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [[$path_end pin] instance]]
    if {[dict exists $clock_pins $name]} {
      dict set found $name [dict get $clock_pins $name]
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set name [get_full_name [[lindex [[$path_end path] pins] 0] instance]]
    if {[dict exists $clock_pins $name]} {
      dict set found $name [dict get $clock_pins $name]
    }
  }
  return $found
}

# buffers and inverters of a clock pin's tree path, leaf first, up to a gate or the port
proc clock_path_cells {clock_pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $clock_pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $cells
}

# The latest port register against the mean, in ps: {offset name clock_pin}.
proc latest_port_register {} {
  lassign [::clock_arrival::measure clk] name latencies means
  set mean [lindex [dict values $means] 0]
  set latest {}
  dict for {register clock_pin} [port_register_clock_pins $latencies] {
    set offset [expr {([lindex [dict values [dict get $latencies $clock_pin]] 0] - $mean) * 1e12}]
    if {![llength $latest] || $offset > [lindex $latest 0]} {
      set latest [list $offset $register $clock_pin]
    }
  }
  return $latest
}

if {$corner eq "slow"} {
  # port registers
  # A register on a port path may lie at most 50 ps from the mean clock arrival, from which the
  # port budgets count (specification). route-7's tree hung the free-running registers of the
  # top, the reset synchronizers, core_reset_stages and units_in_flight, behind a chain of delay
  # buffers, 51.8 ps after the mean at SS. While the latest port register lies more than the
  # aim after the mean, the cell of its clock path nearest the leaf that is not SLVT takes SLVT.
  # This runs ahead of the setup repair, which then sees the earlier capture.
  set port_skew_aim 40
  for {set step 1} {$step <= 30} {incr step} {
    lassign [latest_port_register] offset register clock_pin
    if {$offset <= $port_skew_aim} {
      break
    }
    set swapped 0
    foreach inst [clock_path_cells $clock_pin] {
      set twin [vt_twin [$inst getMaster] SL]
      if {$twin ne "NULL" && [vt_of [$inst getMaster]] ne "SL"} {
        puts [format "eco: %s lies %.1f ps after the mean; %s goes from %s to %s" $register $offset \
                [$inst getName] [[$inst getMaster] getName] [$twin getName]]
        $inst swapMaster $twin
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      puts [format "eco: %s lies %.1f ps after the mean, with no clock cell left to swap" $register $offset]
      break
    }
  }
  lassign [latest_port_register] offset register clock_pin
  puts [format "eco: latest port register %s, %.1f ps after the mean" $register $offset]

  repair_setup_by_vt $setup_margin
  report_state "after setup repair"

  # clock leaves
  # The tree builder hung a few registers straight on a buffer of an upper level, far from it
  # (route-1: u_ref_fetch.u_chroma_reader.read[30], 67.9 ps at the typical corner against 60).
  # The driver of each clock pin whose edge is slower than the limit at the slow corner takes
  # SLVT, which drives harder from the same outline.
  set drivers {}
  foreach clock_pin [sta::all_registers -clock_pins] {
    set slew [get_property $clock_pin slew_max]
    if {$slew > $clock_slew_slow} {
      set driver [[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput]
      set inst [$driver getInst]
      puts "eco: [get_full_name $clock_pin] has a [format %.1f $slew] ps edge behind [$inst getName]"
      dict set drivers [$inst getName] $inst
    }
  }
  dict for {name inst} $drivers {
    set twin [vt_twin [$inst getMaster] SL]
    if {$twin eq "NULL" || [vt_of [$inst getMaster]] eq "SL"} {
      puts "eco: clock driver $name is a [[$inst getMaster] getName] and stays"
      continue
    }
    puts "eco: clock driver $name goes from [[$inst getMaster] getName] to [$twin getName]"
    $inst swapMaster $twin
  }
  foreach clock_pin [sta::all_registers -clock_pins] {
    set slew [get_property $clock_pin slew_max]
    if {$slew > $clock_slew_slow} {
      puts "eco: [get_full_name $clock_pin] still has a [format %.1f $slew] ps edge"
    }
  }
} else {
  # In the shift mode the AXI4-Lite inputs count from the mean arrival of clk, not of clk_csr
  # (shift constraints); their hold is repaired from there too, by a second minimum input delay
  # that lives only in this session.
  set csr_inputs [get_ports -filter "direction == input" csr_*]
  set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $csr_inputs
  report_state "with the shift mode's AXI4-Lite inputs"
  repair_hold_by_vt $hold_margin $hold_setup_floor
  report_state "after hold repair"
  report_checks -path_delay min -group_path_count 5 -format end
}

write_swaps $block $route_masters $flow_dir/$::env(ECO_TARGET)
