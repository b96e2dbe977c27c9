# Routed ECO of affine_mc: cells added or resized on the routed database, and their nets routed again
source $::env(FLOW_SOURCE)/platform.tcl
set ::clock_tree_built 1
set target [file rootname $::env(ECO_TARGET)]
set corner [lindex $corners 0]
source $::env(FLOW_SOURCE)/eco_swaps.tcl
source $::env(FLOW_SOURCE)/routed.tcl

# The stage runs in one session, or in two (ECO_STEP place, then route) that pass on a database
# with the edits placed and the changed nets' wires removed. The routing session then holds no
# parasitics, which leaves the router about 4 GB more.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
if {$step eq "route"} {
  open_stage ${target}_placed.odb
  set block [ord::get_db_block]
  set input [open ${target}_nets.txt]
  set rerouted [split [string trim [read $input]] "\n"]
  close $input
} else {
  source $::env(FLOW_SOURCE)/eco_place.tcl
  if {$step eq "place"} {
    write_db ${target}_placed.odb
    exit
  }
}

# pins without access
# The router can stop with DRT-1231 on a pin of an untouched net, whose old wire meets the pin
# where no access point of this run lies (eco-1: u_csr.luma_base[18]/SE, with no new cell near).
# Such nets are listed, and the next run of this step takes their wires off too. A retry in the
# same session kept 26 GB of the failed attempt, so each retry is a session of its own.
set access_list ${target}_access_nets.txt
set access_nets {}
if {[file exists $access_list]} {
  set input [open $access_list]
  set access_nets [split [string trim [read $input]] "\n"]
  close $input
  foreach name $access_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route: [llength $access_nets] nets from $access_list lose their wires too"
}

# detailed route
# The router's own schedule sweeps the whole die three times before it turns to its markers,
# since its first three iterations rip up everything (on a routed database, only the nets
# without wires). Each sweep takes about the time and memory of a full route (eco-1's database:
# 41 GB a fifth of the way into the first). The stage runs the schedule step by step instead:
# one sweep that routes the nets without wires, then the router's repair iterations, which
# visit only the regions around markers. The repair steps are the router's default schedule from
# its fourth iteration on, with each rip-up of everything turned into a rip-up near markers, so
# that no step reroutes untouched nets across the die. Costs are in the router's units: 8 for a
# route shape, 32 for a marker. Ripup modes: 0 markers, 2 near markers, 3 nets without wires.
set sweep {7 0 3 8 0 8 0.95 3 1}
set repairs {
  {7  0 8   8  32  16 0.95 0 0} {7 -1 8   8  32  16 0.95 0 0} {7 -2 8   8  32  16 0.95 0 0}
  {7 -3 8   8  32  16 0.95 0 0} {7 -4 8   8  32  16 0.95 0 0} {7 -5 8   8  32  16 0.95 0 0}
  {7 -6 8   8  32  16 0.95 0 0} {7  0 8  16  32  24 0.95 0 0} {7 -1 8  16  32  24 0.95 0 0}
  {7 -2 8  16  32  24 0.95 0 0} {7 -3 8  16  32  24 0.95 0 0} {7 -4 8  16  32  24 0.95 0 0}
  {7 -5 8  16  32  32 0.95 0 0} {7 -6 8  16  32  32 0.95 0 0} {7 -3 8   8  32  32 0.95 2 0}
  {7  0 8  32  32  32 0.95 0 0} {7 -1 8  32  32  32 0.95 0 0} {7 -2 8  32  32  80 0.95 0 0}
  {7 -3 8  32  32  80 0.95 0 0} {7 -4 8  32  32  80 0.95 0 0} {7 -5 8   8  32  80 0.95 2 0}
  {7 -6 8  32  32  80 0.95 0 0} {5 -2 8   8  32  80 0.95 2 0} {7  0 8  64  64  80 0.95 0 0}
  {7 -1 8  64  64  80 0.95 0 0} {7 -2 8  64  64  80 0.95 0 0} {7 -3 8  64  64  80 0.95 0 0}
  {7 -4 8   8  32 400 0.95 2 0} {7 -5 8  64  64 400 0.95 0 0} {7 -6 8  64  64 400 0.95 0 0}
  {3 -1 8   8  32 400 0.95 2 0} {7  0 8 128 128 400 0.95 0 0} {7 -1 8 128 128 400 0.95 0 0}
  {7 -2 8 128 128 400 0.95 0 0} {7 -3 8   8  32 400 0.95 2 0} {7 -4 8 128 128 400 0.95 0 0}
  {7 -5 8 128 128 400 0.95 0 0} {7 -6 8 128 128 800 0.99 0 0}
}
set_routing_layers -signal M2-M7 -clock M4-M7
set drc_report ${target}_drc.rpt
file delete -force $drc_report
utl::teeStringBegin
set failed [catch {
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  drt::detailed_route_step_drt {*}$sweep
  puts "eco route: [detailed_route_num_drvs] markers after the sweep"
  set step 0
  foreach repair $repairs {
    if {[detailed_route_num_drvs] == 0} {
      break
    }
    incr step
    drt::detailed_route_step_drt {*}$repair
    puts "eco route: [detailed_route_num_drvs] markers after repair step $step"
  }
  drt::step_end
} message]
set log [utl::teeStringEnd]
if {$failed} {
  set new_nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[lsearch -exact $access_nets [$net getName]] < 0} {
      lappend new_nets [$net getName]
    }
  }
  if {[llength $new_nets]} {
    set output [open $access_list a]
    puts $output [join [lsort -unique $new_nets] "\n"]
    close $output
    error "eco route: pins without access on [llength $new_nets] nets, now listed in $access_list: run again"
  }
  error "eco route: detailed routing stopped: $message"
}
set violations [detailed_route_num_drvs]
if {$violations != 0} {
  error "eco route: $violations routing violations are left after [llength $repairs] repair steps"
}

set rerouted [lsort -unique [concat $rerouted $access_nets]]
set output [open ${target}_nets.txt w]
puts $output [join $rerouted "\n"]
close $output
puts "eco route: [llength $rerouted] nets routed again, [llength $access_nets] of them for pin access"
check_antennas

# filler cells, as in the route stage
set fillers {}
foreach vt {L R SL} {
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fillers ${name}_ASAP7_75t_$vt
}
}
filler_placement $fillers
if {[catch {check_placement -verbose} message]} {
error "eco route: $message"
}
global_connect

write_db $::env(ECO_TARGET)
write_def ${target}.def
