# Clock insertion delay and skew of affine_mc at one corner (CORNERS), on DATABASE
# PARASITICS is "placement" (clock wires on M5) or the path of a SPEF. Writes REPORT, and
# exits non-zero when a figure cannot be read.
source $::env(FLOW_SOURCE)/platform.tcl
set ::clock_tree_built 1
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "clock report: load one corner, not $corners"
}
# A routed database reads its SPEF before the constraints (flow/routed.tcl).
if {$::env(PARASITICS) eq "placement"} {
  open_stage $::env(DATABASE)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  source $::env(FLOW_SOURCE)/routed.tcl
  open_routed $::env(DATABASE)
  read_routed_spef $::env(PARASITICS)
  read_routed_constraints $mode
}
report_worst_slack -max -digits 1

source $::env(FLOW_SOURCE)/clock_arrival.tcl

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# register clock pins by clock and unit
# The unit is the first part of the instance name; macros are listed apart.
set arrivals {}
set by_unit {}
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [$pin instance]]
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  set arrival [rise_arrival $pin]
  dict set arrivals [get_full_name $pin] $arrival
  set unit [expr {[string first . $instance] > 0 ? [lindex [split $instance .] 0] : "top"}]
  dict lappend by_unit [list $clock $unit] $arrival
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {rclk wclk} {
      lappend macro_pins [get_pins [$inst getName]/$name]
    }
  }
}
if {[dict size $arrivals] == 0 || [llength $macro_pins] == 0} {
  error "clock report: no register or macro clock pins"
}

set report [open $::env(REPORT) w]
puts $report "corner $corner, database [file tail $::env(DATABASE)], parasitics $::env(PARASITICS)"

foreach clock [lsort -unique [lmap key [dict keys $by_unit] {lindex $key 0}]] {
  set values {}
  dict for {key unit_values} $by_unit {
    if {[lindex $key 0] eq $clock} {
      lappend values {*}$unit_values
    }
  }
  lassign [summary $values] count low mean high
  dict set clock_mean $clock $mean
  puts $report [format "\nclock %s: %d registers, latency %.1f to %.1f ps, mean %.1f, skew %.1f" \
    $clock $count $low $high $mean [expr {$high - $low}]]
  puts $report [format "%-24s %8s %8s %8s %8s" unit registers min mean max]
  dict for {key unit_values} $by_unit {
    if {[lindex $key 0] eq $clock} {
      puts $report [format "%-24s %8d %8.1f %8.1f %8.1f" [lindex $key 1] {*}[summary $unit_values]]
    }
  }
}

# clock edges at the register pins, against the 60 ps that the specification allows at TT
set edges {}
foreach pin [all_registers -clock_pins] {
  lappend edges [list [get_property $pin slew_max] [get_full_name $pin]]
}
set edges [lsort -real -decreasing -index 0 $edges]
puts $report "\nslowest clock edges at register pins (ps)"
foreach edge [lrange $edges 0 4] {
  puts $report [format "%-60s %8.1f" [lindex $edge 1] [lindex $edge 0]]
}

# macro clock pins against the registers that drive their inputs
puts $report "\nmacro clock pins (ps): pin, arrival, launching registers min to max"
foreach pin $macro_pins {
  set launch {}
  set inst [get_full_name [$pin instance]]
  foreach input [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
    if {[get_full_name $input] eq [get_full_name $pin] || [string match *clk [get_name $input]]} {
      continue
    }
    foreach start [get_fanin -to $input -startpoints_only -flat] {
      if {[get_full_name [$start instance]] eq $inst} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet [get_full_name [$start instance]]] -filter "is_clock == 1"] {
        if {[dict exists $arrivals [get_full_name $clock_pin]]} {
          lappend launch [dict get $arrivals [get_full_name $clock_pin]]
        }
      }
    }
  }
  if {[llength $launch] == 0} {
    error "clock report: no launching register found for [get_full_name $pin]"
  }
  puts $report [format "%-40s %8.1f %8.1f to %.1f" [get_full_name $pin] [rise_arrival $pin] \
    [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch]]
}

# registers on port paths against their clock's mean
puts $report "\nregisters on port paths: ports, registers, worst distance from the mean (ps)"
set port_registers {}
foreach port [all_inputs] {
  if {[get_name $port] in {clk test_mode scan_en}} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set inst [$pin instance]
    if {$inst ne "NULL"} {
      dict set port_registers [get_full_name $inst] [get_name $port]
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set inst [$pin instance]
    if {$inst ne "NULL"} {
      dict set port_registers [get_full_name $inst] [get_name $port]
    }
  }
}
set beyond 0
set worst 0.0
set counted 0
dict for {inst port} $port_registers {
  foreach clock_pin [get_pins -quiet -of_objects [get_cells $inst] -filter "is_clock == 1"] {
    set name [get_full_name $clock_pin]
    if {![dict exists $arrivals $name]} {
      continue
    }
    set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
    set distance [expr {[dict get $arrivals $name] - [dict get $clock_mean $clock]}]
    incr counted
    if {abs($distance) > abs($worst)} {
      set worst $distance
    }
    if {abs($distance) > 30.0} {
      incr beyond
      puts $report [format "  %-56s %-16s %8.1f" $inst $port $distance]
    }
  }
}
if {$counted == 0} {
  error "clock report: no register on a port path"
}
puts $report [format "%d port registers, %d beyond 30 ps of the mean, worst %.1f ps" $counted $beyond $worst]
close $report
puts [exec cat $::env(REPORT)]
