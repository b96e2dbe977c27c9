# Floorplan of affine_mc: outline, macro row, pins, taps, clock gates and scan flops
source $::env(FLOW_SOURCE)/platform.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $flow_dir/synth.v
link_design $::env(DESIGN_TOP)
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The die is frozen with the RTL at 253.584 x 160.380 um. The core comes within 0.432 um of the
# west and east edges and 0.81 um of the north and south ones, so that the cells of the deeper
# fetch queues still start at 53%. The margins are whole steps of 0.432 um (8 sites, 9 M5
# tracks) and whole rows, so the core edges stay on the site, M2 and M5 grids.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + ([$master isBlock] ? 0 : $area)}]
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set macro_area [expr {[llength $macros] * double($macro_width) * $macro_height / $dbu / $dbu}]

set core_width [expr {round(252.720 * $dbu)}]
set core_height [expr {round(158.760 * $dbu)}]
set margin_x [expr {round(0.432 * $dbu)}]
set margin_y [expr {round(0.81 * $dbu)}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {($core_x1 + $margin_x) / double($dbu)}] [expr {($core_y1 + $margin_y) / double($dbu)}]] \
  -core_area [list [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}] \
                   [expr {$core_x1 / double($dbu)}] [expr {$core_y1 / double($dbu)}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}] \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_width / $core_height}]]

# macro row
# Nine macros against the north edge. The luma banks go west of centre in facing pairs: the
# even-row macro of a group is mirrored so that its pins, on the left edge in the LEF, face
# those of the odd-row macro across one channel. The chroma banks sit east of the mem_ pin
# field, g0 facing west into the field and g1 mirrored to face g2. The row sits up to 48 nm
# below the edge, so that the macros' M4 pins lie on the M4 tracks.
set channel [expr {round(8.64 * $dbu)}]
set side_gap [expr {round(10.8 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set macro_y [expr {(($core_y1 - $macro_height) / $m4_pitch) * $m4_pitch}]
set macro_x {}
set orientation {}
set x [expr {$core_x0 + $side_gap}]
foreach group {0 1 2} {
  dict set macro_x u_luma_sram_p0_g$group.u_macro $x
  dict set orientation u_luma_sram_p0_g$group.u_macro MY
  set x [expr {$x + $macro_width + $channel}]
  dict set macro_x u_luma_sram_p1_g$group.u_macro $x
  dict set orientation u_luma_sram_p1_g$group.u_macro R0
  set x [expr {$x + $macro_width}]
}
set luma_east $x

# The chroma group keeps its distance from the west edge of the narrower core of release 1.0,
# so that the M5 strap pattern crosses it as it did there. At 10.8 um from the east edge a
# VSS strap overhangs the ends of the chroma channel's rows by 30 nm and gets no via to them.
set east_gap [expr {$side_gap + round(3.456 * $dbu)}]
set x [expr {$core_x1 - $east_gap - $macro_width}]
dict set macro_x u_chroma_sram_g2.u_macro $x
dict set orientation u_chroma_sram_g2.u_macro R0
set x [expr {$x - $channel - $macro_width}]
dict set macro_x u_chroma_sram_g1.u_macro $x
dict set orientation u_chroma_sram_g1.u_macro MY
set x [expr {$x - $macro_width}]
dict set macro_x u_chroma_sram_g0.u_macro $x
dict set orientation u_chroma_sram_g0.u_macro R0
set chroma_west $x

foreach inst $macros {
  set name [$inst getName]
  if {![dict exists $macro_x $name]} {
    error "floorplan: no place for macro $name"
  }
  place_macro -macro_name $name -orientation [dict get $orientation $name] \
    -location [list [expr {[dict get $macro_x $name] / double($dbu)}] [expr {$macro_y / double($dbu)}]]
}
if {[llength $macros] != [dict size $macro_x]} {
  error "floorplan: [llength $macros] macros found, [dict size $macro_x] planned"
}

# keep-outs
# Rows stop 1.08 um from every macro. Soft blockages keep logic out of each pin channel and its
# mouth, where the macro pins need the routing, and leave it to buffers.
set halo 1.08
set mouth [expr {round(2.7 * $dbu)}]
foreach {west east} [list u_luma_sram_p0_g0.u_macro u_luma_sram_p1_g0.u_macro \
                          u_luma_sram_p0_g1.u_macro u_luma_sram_p1_g1.u_macro \
                          u_luma_sram_p0_g2.u_macro u_luma_sram_p1_g2.u_macro \
                          u_chroma_sram_g1.u_macro u_chroma_sram_g2.u_macro] {
  set x0 [expr {[dict get $macro_x $west] + $macro_width}]
  set x1 [dict get $macro_x $east]
  set blockage [odb::dbBlockage_create $block $x0 [expr {$macro_y - $mouth}] $x1 $core_y1]
  $blockage setSoft
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins
# Reference reads leave north between the luma and chroma banks, commands, registers, clocks and
# resets enter west, prediction leaves east and test is on the south edge.
set field_west [expr {($luma_east + round(2.16 * $dbu)) / double($dbu)}]
set field_east [expr {($chroma_west - round(2.16 * $dbu)) / double($dbu)}]
set_io_pin_constraint -region top:$field_west-$field_east -pin_names [get_ports mem_*]
set_io_pin_constraint -region left:* \
  -pin_names [get_ports {cmd_* csr_* clk clk_csr_en rst_n rst_csr_n}]
set_io_pin_constraint -region right:* -pin_names [get_ports pred_*]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {test_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# unit clock gates
# The csr gate and the unit gates sit beside the clock pin, at the root of the tree, so that only
# the trunk to them toggles while the unit is idle.
set clock_pin [[$block findBTerm clk] getBBox]
set clock_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^[^.]+\.u_cell$} [$inst getName]]} {
    lappend gates $inst
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == $core_x0} {
    lappend rows [list [expr {abs([$box yMin] - $clock_y)}] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set gate_x [expr {$core_x0 + round(1.08 * $dbu)}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] \
        entry [lrange $rows 0 [expr {[llength $gates] - 1}]] {
  set row [lindex $entry 1]
  $inst setOrient [$row getOrient]
  $inst setLocation $gate_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# scan flops
# Every flop is a DFFHQN from synthesis. It is replaced by the SDFH of the same drive and Vt,
# whose QN has the same sense. Scan enable and the chains are wired after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "floorplan: $swapped flops replaced by scan flops"

write_db $flow_dir/floorplan.odb
