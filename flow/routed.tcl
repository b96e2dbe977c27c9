# How a session on a routed database opens it: the database first, then the routed parasitics,
# and only then the constraints of the mode.
# The SDC's port budgets count from the register whose clock arrives nearest the mean
# (at_mean_arrival), and that register is chosen when the SDC is read. Read before the SPEF, as
# open_stage reads it, the choice followed the tree without its wires: on eco-4 it took a
# register whose routed arrival at FF lay 7.2 ps after the mean, so the flow read the hold of
# every input 7.2 ps better than sign-off (+5.5 against -1.7 ps on rst_n), and the routed ECO
# left 50 input paths short of hold at FF and one at SS.

# the database and the wire RC of open_stage (flow/platform.tcl), without the constraints
proc open_routed {database} {
  global platform
  read_db $database
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# the routed parasitics at each loaded corner, from one SPEF
proc read_routed_spef {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::routed_spef $spef
}

# The constraints and the cells left out, as open_stage has them, once a session and after the
# SPEF. A session that times nothing (the kit update's edits) reads them with parasitics "none".
proc read_routed_constraints {mode {parasitics required}} {
  if {[info exists ::routed_constraints]} {
    error "routed: the constraints of $::routed_constraints are read already"
  }
  if {$parasitics ne "none" && ![info exists ::routed_spef]} {
    error "routed: the constraints would be read before the parasitics"
  }
  read_sdc constraints/$mode.sdc
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
  set ::routed_constraints $mode
}
