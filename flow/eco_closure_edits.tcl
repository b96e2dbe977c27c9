# Closure edits of affine_mc for the routed ECO stage (flow/eco_route.tcl), made with odb
set db [ord::get_db]
set core [$block getCoreArea]

# a point moved inside the core, away from its edge
proc inside_core {core x y} {
  set margin 1000
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

# A new cell starts at a point near its load and the legalizer finds it a free site. Beside a
# macro it starts just outside the edge that is nearest to the pin.
proc point_near {core iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    set location [$inst getLocation]
    return [inside_core $core [lindex $location 0] [lindex $location 1]]
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set gap 1500
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  return [inside_core $core $x $y]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc place_new {block master name point} {
  if {[$block findInst $name] ne "NULL"} {
    error "eco edits: an instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

# tie cells
# Each load of a constant, output ports included, gets a tie cell of its own beside it (sign-off
# electrical: the tie-low of mem_arburst[1] fed 55 loads with a 2.5 ns edge). The original cell
# serves the port that names its net, or else its nearest load, and moves beside it.
set tie_cells {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend tie_cells $inst
  }
}
set ties_added 0
foreach tie $tie_cells {
  set master [$tie getMaster]
  set output [output_of $tie]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set tie_location [$tie getLocation]
  set loads {}
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set point [inside_core $core [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set rank [expr {[$bterm getName] eq [$net getName] ? -1 :
      abs([lindex $point 0] - [lindex $tie_location 0]) + abs([lindex $point 1] - [lindex $tie_location 1])}]
    lappend loads [list $rank bterm $bterm $point [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set point [point_near $core $iterm]
    set rank [expr {abs([lindex $point 0] - [lindex $tie_location 0]) + abs([lindex $point 1] - [lindex $tie_location 1])}]
    lappend loads [list $rank iterm $iterm $point "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $loads] < 2} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  lassign [lindex $loads 0] rank kind term point
  $tie setLocation {*}$point
  set count 0
  foreach load [lrange $loads 1 end] {
    lassign $load rank kind term point label
    incr count
    set name "[$tie getName]_load$count"
    set net_name [expr {$kind eq "bterm" ? [$term getName] : "${name}_y"}]
    $term disconnect
    set load_net [odb::dbNet_create $block $net_name]
    set cell [place_new $block $master $name $point]
    [output_of $cell] connect $load_net
    $term connect $load_net
    incr ties_added
  }
  puts "eco edits: [$tie getName] ([$master getName]) keeps one of [llength $loads] loads, $count new tie cells"
}
puts "eco edits: $ties_added tie cells added"

# hold buffers on input ports
# An input whose hold path keeps less than the margin at either loaded corner gets one more
# buffer between its port and its loads in each round. eco-2 left the scan inputs 0, 3, 8, 9, 10
# and 12 short by up to 13.6 ps at SS: each chain's first flop hangs on a late leaf, and the
# tree's hold repair ran at FF alone. In shift the AXI4-Lite inputs count from the mean arrival
# of clk, while their registers sit behind the forced-open csr gate; this session holds the
# functional constraints, so those inputs get a second minimum delay from clk, as in shift.
set hold_margin 5
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set candidates [all_inputs -no_clocks]
set eligible {}
foreach port $candidates {
  dict set eligible [get_full_name $port] 1
}
set csr_inputs [get_ports -filter "direction == input" csr_*]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $csr_inputs
set delayed {}
for {set round 1} {$round <= 8} {incr round} {
  set ports {}
  foreach path_end [find_timing_paths -from $candidates -path_delay min -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
    # With a reference pin, the path starts on the clock tree ahead of the port.
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[dict exists $eligible $name]} {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
          error "eco edits: no port $name in the database"
        }
        dict set ports $name $port
        break
      }
    }
  }
  if {![dict size $ports]} {
    break
  }
  dict for {port_name port} $ports {
    set net [$port getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      error "eco edits: port $port_name drives no cell"
    }
    set loads [$net getITerms]
    set location [[[lindex $loads 0] getInst] getLocation]
    dict incr delayed $port_name
    # The net is named apart from its buffer: a net and an instance of one name make the
    # SPEF's internal nodes (NAME:N) read as pins of the instance (eco-3's first try). A
    # session after another counts on from the buffers that the port has.
    set index 1
    while {[$block findInst "[string map {[ _ ] {}} $port_name]_hold$index"] ne "NULL"} {
      incr index
    }
    set name "[string map {[ _ ] {}} $port_name]_hold$index"
    set buffer [place_new $block $hold_buffer $name [inside_core $core {*}$location]]
    set load_net [odb::dbNet_create $block ${name}_y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
  }
  puts "eco edits: hold round $round, [dict size $ports] inputs below $hold_margin ps take one more buffer"
}
if {[dict size $ports]} {
  error "eco edits: [dict size $ports] inputs still below $hold_margin ps of hold after 8 rounds"
}
set buffers 0
dict for {port_name count} $delayed {
  incr buffers $count
  puts "  $port_name: $count"
}
puts "eco edits: $buffers hold buffers on [dict size $delayed] inputs"
report_worst_slack -min -digits 1

# Setup through the delayed inputs keeps the specification's 20 ps reserve at the loaded corners.
set setup_floor 20
foreach port_name [dict keys $delayed] {
  set path_end [lindex [find_timing_paths -path_delay max -from [get_ports $port_name]] 0]
  if {$path_end ne "" && [sta::time_sta_ui [$path_end slack]] < $setup_floor} {
    error "eco edits: setup from $port_name falls to [sta::time_sta_ui [$path_end slack]] ps"
  }
}

# hold buffers at register and macro inputs
# An endpoint inside the block that keeps less than the Vt ECO's hold margin after its swaps
# has no cell left to slow, and gets a buffer in front of its pin, one more in each round. eco-6
# missed hold at FF by 4.3 ps at raddr_in[5] of u_chroma_sram_g2, on a path of RVT cells only.
# The margin is the Vt ECO's, since both read the routed extraction as sign-off does; at 5 ps,
# the input ports' margin, about 1,400 endpoints of the clock tree stage's estimate would take
# a buffer. A changed net loses its extraction, so the first buffer can read worse than none
# (the driver's wire is gone from the timing) and the rounds go on from there; the routed wires
# give that delay back. Paths from input ports were settled above. Each buffer, from either
# session, must leave its path the setup reserve, which only the slow session reads in earnest.
set end_margin 3
set end_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set end_prefix eco_hold_end
set end_added 0
for {set round 1} {$round <= 8} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $end_margin] {
    set from_port 0
    foreach pin [[$path_end path] pins] {
      if {[dict exists $eligible [get_full_name $pin]]} {
        set from_port 1
        break
      }
    }
    if {$from_port} {
      continue
    }
    set name [get_full_name [$path_end pin]]
    if {[$block findBTerm $name] ne "NULL"} {
      error "eco edits: output port $name is below $end_margin ps of hold"
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$iterm eq "NULL"} {
      error "eco edits: no instance pin $name"
    }
    dict set pins $name [list $iterm [sta::time_sta_ui [$path_end slack]]]
  }
  if {![dict size $pins]} {
    break
  }
  dict for {pin_name entry} $pins {
    lassign $entry iterm slack
    set index 1
    while {[$block findInst ${end_prefix}$index] ne "NULL"} {
      incr index
    }
    set name ${end_prefix}$index
    set buffer [place_new $block $end_buffer $name [point_near $core $iterm]]
    set net [$iterm getNet]
    set load_net [odb::dbNet_create $block ${name}_y]
    $iterm disconnect
    $iterm connect $load_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
    puts [format "  %s: %s (%.1f ps)" $pin_name $name $slack]
    incr end_added
  }
  puts "eco edits: hold round $round, [dict size $pins] endpoints below $end_margin ps take one more buffer"
}
if {[dict size $pins]} {
  error "eco edits: [dict size $pins] endpoints still below $end_margin ps of hold after 8 rounds"
}
puts "eco edits: $end_added hold buffers at endpoints"
report_worst_slack -min -digits 1

set end_buffers 0
foreach inst [$block getInsts] {
  if {![string match ${end_prefix}* [$inst getName]]} {
    continue
  }
  incr end_buffers
  set path_end [lindex [find_timing_paths -path_delay max -through [get_pins [$inst getName]/A]] 0]
  if {$path_end ne "" && [sta::time_sta_ui [$path_end slack]] < $setup_floor} {
    error "eco edits: setup through [$inst getName] falls to [sta::time_sta_ui [$path_end slack]] ps"
  }
}
puts "eco edits: setup through $end_buffers endpoint hold buffers keeps $setup_floor ps"

# slew
# A net whose loads see an edge over the limit is split. A buffer or inverter gets a twin, fed
# from its input, which takes the loads east (or north) of the median and sits at their centre.
# Another driver gets a BUFx4 beside its pin, which takes the farther half of the loads; the
# driver moves to a new net with the near half and the buffer, so that the old net's extracted
# wire is timed from the buffer. eco-2: a BUFx10 drove 97 loads in u_prof with a 372 ps edge
# at FF (limit 320), and the QN of u_luma_align.rows[154] drove a scan connection with 331 ps
# at SS; the last design-rule repair of the flow came before the global route's setup repair.
# Nets that an earlier session of this stage changed keep their old extraction here and are
# left alone (ECO_PRIOR_NETS).
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "eco edits: unparsed slew report line: $line"
    }
  }
  return [lsort -unique $pins]
}
set prior_nets {}
if {[info exists ::env(ECO_PRIOR_NETS)]} {
  set input [open $::env(ECO_PRIOR_NETS)]
  foreach name [split [string trim [read $input]] "\n"] {
    dict set prior_nets $name 1
  }
  close $input
}
set split_nets {}
foreach pin [slew_violators] {
  # The timer prints names without the escapes that the database keeps on brackets.
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\[ \\\[ \] \\\]} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "eco edits: no instance pin $pin"
  }
  set net [$iterm getNet]
  if {[dict exists $prior_nets [$net getName]]} {
    puts "eco edits: $pin is over the slew limit on [$net getName], which an earlier session changed"
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    error "eco edits: clock net [$net getName] breaks the slew limit at $pin"
  }
  dict set split_nets [$net getName] $net
}
set slew_buffer [$db findMaster BUFx4_ASAP7_75t_R]
dict for {net_name net} $split_nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    error "eco edits: net $net_name has no cell driver, or a port"
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  set inputs {}
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set pin_box [$driver getBBox]
  set driver_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set driver_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
  }
  if {[llength $inputs] == 1 && ![$master isBlock]} {
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set moved [lrange $sorted $half end]
    set x 0
    set y 0
    foreach load $moved {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set point [inside_core $core [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]]
    set name "[$driver_inst getName]_split"
    if {[$block findNet ${net_name}_split] ne "NULL"} {
      error "eco edits: a net ${net_name}_split exists already"
    }
    set twin [place_new $block $master $name $point]
    set twin_net [odb::dbNet_create $block ${net_name}_split]
    [$twin findITerm [[[lindex $inputs 0] getMTerm] getName]] connect [[lindex $inputs 0] getNet]
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    foreach load $moved {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $twin_net
    }
    puts "eco edits: $net_name ([$master getName] [$driver_inst getName]) keeps $half of [llength $loads] loads; $name drives [llength $moved]"
  } else {
    set sorted [lsort -integer -index 2 $loads]
    set near [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]]
    set name "${net_name}_slew"
    set buffer [place_new $block $slew_buffer $name [inside_core $core $driver_x $driver_y]]
    set near_net [odb::dbNet_create $block ${name}_near]
    foreach load $near {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $near_net
    }
    $driver disconnect
    $driver connect $near_net
    [$buffer findITerm A] connect $near_net
    [$buffer findITerm Y] connect $net
    puts "eco edits: $net_name ([$master getName] [$driver_inst getName]) keeps [llength $near] of [llength $loads] loads; $name drives [expr {[llength $loads] - [llength $near]}]"
  }
}
puts "eco edits: [dict size $split_nets] nets split for slew"
