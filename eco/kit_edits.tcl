# Kit-update edits of affine_mc for the routed ECO stage (flow/eco_route.tcl)
set db [ord::get_db]

# banned cells
# They stay out of every repair of this session and of the Vt stages after it.
set banned {}
set input [open $::env(KIT_BANNED)]
foreach line [split [read $input] "\n"] {
  if {[regexp {^(\S+_ASAP7_75t_\S+)\s} $line -> name]} {
    lappend banned $name
  }
}
close $input
if {![llength $banned]} {
  error "kit edits: no banned cells in $::env(KIT_BANNED)"
}
set_dont_use $banned

# replacements
# Each banned gate becomes two allowed gates of the same function and Vt: the AND-OR or OR-AND
# part of the first four inputs, and a NOR or NAND with the fifth input that drives the old
# output net. AOI221x1 is the only banned cell that the flow's dont-use list lets through.
set splits {
  AOI221 {first AO22x1 second NOR2x1}
  OAI221 {first OA22x2 second NAND2x1}
}
set replaced {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $banned} {
    continue
  }
  if {![regexp {^(AOI221|OAI221)(x1|xp5)_ASAP7_75t_(L|R|SL)$} $master_name -> kind drive vt]} {
    error "kit edits: no replacement for [$inst getName] ($master_name)"
  }
  set first_master [$db findMaster [dict get $splits $kind first]_ASAP7_75t_$vt]
  set second_master [$db findMaster [dict get $splits $kind second]_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {A1 A2 B1 B2 C Y} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  # The new net is named apart from the new cell: a net and an instance of one name make the
  # SPEF's internal nodes (NAME:N) read as pins of the instance.
  set first [odb::dbInst_create $block $first_master ${name}_split]
  set second [odb::dbInst_create $block $second_master $name]
  set middle [odb::dbNet_create $block ${name}_mid]
  foreach pin {A1 A2 B1 B2} {
    [$first findITerm $pin] connect [dict get $nets $pin]
  }
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm B] connect [dict get $nets C]
  [$second findITerm Y] connect [dict get $nets Y]
  foreach cell [list $first $second] {
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  dict incr replaced $master_name
}
dict for {master_name count} $replaced {
  puts "kit edits: $count $master_name replaced"
}

# Nothing banned may remain.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    error "kit edits: [$inst getName] is still a [[$inst getMaster] getName]"
  }
}
