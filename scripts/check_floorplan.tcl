# Floorplan and scan targets, held against a placed database of affine_mc
set flow_dir $::env(FLOW_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/global_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set listed 0
set checks 0

# A miss listed in signoff/pending under floorplan_NAME is reported, and the run still passes.
set pending {}
set input [open signoff/pending]
foreach line [split [read $input] "\n"] {
  if {[regexp {^floorplan_(\S+)\s} $line -> key]} {
    lappend pending $key
  }
}
close $input

proc result {name passed detail} {
  global failures listed checks pending
  incr checks
  if {$passed} {
    puts [format "%-4s %-22s %s" ok $name $detail]
  } elseif {$name in $pending} {
    puts [format "%-4s %-22s %s (listed in signoff/pending)" MISS $name $detail]
    incr listed
  } else {
    puts [format "%-4s %-22s %s" MISS $name $detail]
    incr failures
  }
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# utilization from the synthesized netlist
# The cell counts of the synthesis report are priced at the kit's cell sizes.
set synthesized_area 0.0
set statistics [open $flow_dir/synth_stat.txt]
foreach line [split [read $statistics] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)$} $line -> count name]} {
    set master [[ord::get_db] findMaster $name]
    set synthesized_area [expr {$synthesized_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
close $statistics
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $dbu / $dbu}]
set utilization [expr {100.0 * ($synthesized_area + $macro_area) / $core_area}]
result utilization [expr {$synthesized_area > 0 && abs($utilization - 53.0) <= 0.5}] \
  [format "%.2f%% of %.1f um2 (cells %.1f, macros %.1f)" $utilization $core_area $synthesized_area $macro_area]

# outline
# die frozen with the RTL at 253.584 x 160.380 um, core 0.432 um inside it west and east, 0.81 um
# north and south
set die [$block getDieArea]
set frozen [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == round(253.584 * $dbu) &&
  [$die yMax] == round(160.380 * $dbu) && $core_x0 == round(0.432 * $dbu) && $core_y0 == round(0.81 * $dbu) &&
  $core_x1 == round(253.152 * $dbu) && $core_y1 == round(159.570 * $dbu)}]
result outline $frozen [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {($core_x1 - $core_x0) / double($dbu)}] [expr {($core_y1 - $core_y0) / double($dbu)}]]
set aspect [expr {double($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
result aspect [expr {abs($aspect - 1.6) <= 0.016}] [format "%.3f : 1" $aspect]

# macro row
# p0 macros and chroma g1 are mirrored, so the pins of each facing pair meet in one channel. A
# macro is against the north edge when no row fits above it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set expected {
  u_luma_sram_p0_g0.u_macro MY u_luma_sram_p1_g0.u_macro R0
  u_luma_sram_p0_g1.u_macro MY u_luma_sram_p1_g1.u_macro R0
  u_luma_sram_p0_g2.u_macro MY u_luma_sram_p1_g2.u_macro R0
  u_chroma_sram_g0.u_macro R0 u_chroma_sram_g1.u_macro MY u_chroma_sram_g2.u_macro R0
}
set passed [expr {[llength $macros] == 9}]
set detail "[llength $macros] macros"
foreach {name orientation} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set passed 0
    append detail ", $name missing"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    set passed 0
    append detail ", $name is [$inst getOrient]"
  }
  if {$core_y1 - [$box yMax] >= $row_height || [$box yMax] > $core_y1 || [$box xMin] < $core_x0 || [$box xMax] > $core_x1} {
    set passed 0
    append detail ", $name is off the north edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    set passed 0
    append detail ", $name is [$inst getPlacementStatus]"
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      set passed 0
      append detail ", [$first getName] overlaps [$second getName]"
    }
  }
}
result macro_row $passed $detail

# facing pin edges
set passed 1
set detail ""
foreach {west east} {u_luma_sram_p0_g0.u_macro u_luma_sram_p1_g0.u_macro
                     u_luma_sram_p0_g1.u_macro u_luma_sram_p1_g1.u_macro
                     u_luma_sram_p0_g2.u_macro u_luma_sram_p1_g2.u_macro
                     u_chroma_sram_g1.u_macro u_chroma_sram_g2.u_macro} {
  set west_pin [[[$block findInst $west] findITerm raddr_in\[0\]] getBBox]
  set east_pin [[[$block findInst $east] findITerm raddr_in\[0\]] getBBox]
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  if {[$west_pin xMax] != [$west_box xMax] || [$east_pin xMin] != [$east_box xMin]} {
    set passed 0
    append detail "$west and $east do not face; "
  }
}
result pin_channels $passed [expr {$passed ? "4 facing pairs" : $detail}]

# keep-outs
# Every facing channel is covered by a soft blockage, and no row comes within the halo of a macro.
set covered 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach {west east} {u_luma_sram_p0_g0.u_macro u_luma_sram_p1_g0.u_macro
                       u_luma_sram_p0_g1.u_macro u_luma_sram_p1_g1.u_macro
                       u_luma_sram_p0_g2.u_macro u_luma_sram_p1_g2.u_macro
                       u_chroma_sram_g1.u_macro u_chroma_sram_g2.u_macro} {
    set channel_x0 [[[$block findInst $west] getBBox] xMax]
    set channel_x1 [[[$block findInst $east] getBBox] xMin]
    if {[$box xMin] <= $channel_x0 && [$box xMax] >= $channel_x1 && [$box yMax] >= $core_y1} {
      incr covered
    }
  }
}
set halo [expr {round(1.08 * $dbu)}]
set intruding 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr intruding
    }
  }
}
result keep_outs [expr {$covered == 4 && $intruding == 0}] "$covered of 4 channels covered, $intruding rows within the halo"

# pin sides
set sides {
  mem_* north cmd_* west csr_* west clk west clk_csr_en west rst_n west rst_csr_n west
  pred_* east test_mode south scan_en south scan_in* south scan_out* south
}
set die [$block getDieArea]
set passed 1
set detail ""
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  set box [$bterm getBBox]
  set actual [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                    [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  incr checked
  if {$side eq "" || $actual ne $side} {
    set passed 0
    append detail "$name $actual; "
  }
}
set field [expr {[[[$block findInst u_luma_sram_p1_g2.u_macro] getBBox] xMax]}]
set field_east [expr {[[[$block findInst u_chroma_sram_g0.u_macro] getBBox] xMin]}]
foreach bterm [$block getBTerms] {
  if {[string match mem_* [$bterm getName]]} {
    set box [$bterm getBBox]
    if {[$box xMin] < $field || [$box xMax] > $field_east} {
      set passed 0
      append detail "[$bterm getName] outside the pin field; "
    }
  }
}
result pin_sides $passed [expr {$passed ? "$checked pins" : $detail}]

# scan chains
# Each chain is traced from its scan_in pin to its scan_out pin. Between two scan flops, and at
# both ends, the repair may have put buffers, which the trace passes through.
proc next_stage {net scan_out} {
  set queue [list $net]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    if {$scan_out in [$net getBTerms]} {
      return end
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set passed 1
set detail ""
set seen [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  while {1} {
    set next [next_stage $net $scan_out]
    if {$next eq "" || $next eq "end"} {
      break
    }
    incr length
    set last [$next getName]
    dict incr seen $last
    set net [[$next findITerm QN] getNet]
  }
  if {$next ne "end" || $length == 0} {
    set passed 0
    append detail "chain $chain broken after $length flops; "
  }
  if {[string match *reset_sync* $last]} {
    set passed 0
    append detail "chain $chain ends on $last; "
  }
  lappend lengths $length
}
set lengths [lsort -integer $lengths]
set total [tcl::mathop::+ {*}$lengths]
if {[dict size $seen] != $scan_flops || $total != $scan_flops || [lindex $lengths end] - [lindex $lengths 0] > 1} {
  set passed 0
  append detail "chains hold $total of $scan_flops scan flops, [dict size $seen] distinct; "
}
result scan_chains $passed "16 chains of [lindex $lengths 0] to [lindex $lengths end] flops; $detail"

# routing layers and supplies
set tech [ord::get_db_tech]
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set bottom_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set top_name [expr {$top_layer eq "NULL" ? "unset" : [$top_layer getName]}]
set bottom_name [expr {$bottom_layer eq "NULL" ? "unset" : [$bottom_layer getName]}]
result routing_layers [expr {$top_name eq "M7" && $bottom_layer ne "NULL"}] "signals $bottom_name to $top_name"

set passed 1
set detail ""
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set layers {}
  foreach bterm [$supply getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    set passed 0
    append detail "$net pins on [lsort -unique $layers]; "
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
result supplies [expr {$passed && $unconnected == 0}] "pins on M9, $unconnected supply pins unconnected; $detail"

puts "$failures of $checks checks failed on $database, $listed listed misses"
if {$failures || $checks != 10} {
  exit 1
}
