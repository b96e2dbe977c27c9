# Clock tree of affine_mc: unit gates at the root, SRAM clocks on the register tree, timing repair
source $::env(FLOW_SOURCE)/platform.tcl
open_stage $flow_dir/place.odb
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree runs, instead of the platform's average.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well before the flops
# that feed them. Their clock pins leave the net here and join the nearest leaf of the
# register tree once it is built.
set macro_clock {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    dict set macro_clock [$inst getName]/$pin [$iterm getNet]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# SRAM clock pins onto the leaves
# The leaves are the tree's nets below the macros' own gate that clock flops; each macro pin
# joins the leaf whose driver is nearest. Dummy loads of the tree drive no net.
dict for {pin root} $macro_clock {
  lassign [split $pin /] name pin_name
  set iterm [[$block findInst $name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set queue [list $root]
  set best ""
  set best_distance 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    set clocks_flops 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getBBox]
        continue
      }
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]] && [[$load getMTerm] getName] eq "A"} {
        lappend queue [[[$load getInst] findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        set clocks_flops 1
      }
    }
    if {$clocks_flops} {
      set distance [expr {abs([$driver xMin] - [$pin_box xMin]) + abs([$driver yMin] - [$pin_box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$root getName] for $pin"
  }
  $iterm connect $best
}

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
global_connect
estimate_parasitics -placement

# timing repair at both corners
# The macros need 50 ps of hold on their inputs, which the margin leaves room for.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "cts: $message"
}
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $flow_dir/cts.odb
