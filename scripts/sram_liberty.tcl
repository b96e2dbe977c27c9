# Run-time Liberty of the tile SRAM: the kit's timing without its power figures
# The specification takes 3 mW per SRAM, which sign-off adds per instance, so the kit's
# placeholder clock energy and leakage are dropped here to avoid counting the macro twice.

lassign $argv source_file target_file
set input [open $source_file]
set text [read $input]
close $input

set kept {}
set depth 0
set skip_depth -1
foreach line [split $text "\n"] {
  if {$skip_depth < 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
    set skip_depth $depth
  }
  set skipping [expr {$skip_depth >= 0}]
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$skipping} {
    if {$depth <= $skip_depth} {
      set skip_depth -1
    }
    continue
  }
  if {[regexp {^\s*(cell_leakage_power|leakage_power)\s*:} $line]} {
    continue
  }
  lappend kept $line
}

if {$depth != 0} {
  error "unbalanced braces in $source_file"
}
foreach pattern {{internal_power\s*\(} {\sleakage_power\s*\(} {\scell_leakage_power\s*:}} {
  if {[regexp $pattern [join $kept "\n"]]} {
    error "a power figure is left in $target_file"
  }
}

file mkdir [file dirname $target_file]
set output [open $target_file w]
puts -nonewline $output [join $kept "\n"]
close $output
