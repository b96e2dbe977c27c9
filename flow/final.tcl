# Final database, netlist and parasitics of affine_mc, with a timing report at the slow corner
source $::env(FLOW_SOURCE)/platform.tcl
set ::clock_tree_built 1
source $::env(FLOW_SOURCE)/routed.tcl
open_routed $flow_dir/$::env(FINAL_SOURCE)
set block [ord::get_db_block]

# the ECO's Vt swaps, in the order of its stages
source $::env(FLOW_SOURCE)/eco_swaps.tcl
set rules [kit_wire_rc]
foreach list $::env(FINAL_SWAPS) {
  apply_swaps $block $flow_dir/$list
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/final.v

# parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $rules
write_spef $flow_dir/final.spef
if {![file exists $flow_dir/final.spef]} {
  error "final: no parasitics were extracted"
}

# The report reads the SPEF back, as sign-off does: the annotation that extraction leaves in
# memory read 34 ps more setup slack at the slow corner on route-1. The constraints follow the
# parasitics (flow/routed.tcl).
read_routed_spef $flow_dir/final.spef
read_routed_constraints $mode
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
