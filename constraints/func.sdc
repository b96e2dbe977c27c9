# Functional mode of affine_mc, in ps and fF

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# The csr clock gate passes every second clk pulse, as clk_csr_en selects, so its output is clk
# divided by two and in phase with it. Declared on the gate's output pin, where the tree leaves it.
create_generated_clock -name clk_csr -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_csr_clock_gate.u_cell/GCLK]
set_clock_uncertainty -setup 30 [get_clocks clk_csr]
set_clock_uncertainty -hold 8 [get_clocks clk_csr]

# mode
# Functional operation has test mode and scan shift off; the shift mode has its own file.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its delays take a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# clock source
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# drivers and loads: commands
set command_inputs [get_ports -filter "direction == input" cmd_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $command_inputs
set_load 4 [get_ports cmd_ready]

# drivers and loads: AXI4-Lite clock enable
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk_csr_en]

# drivers and loads: prediction
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports pred_ready]
set prediction_outputs [get_ports -filter "direction == output" pred_*]
set_load 4 $prediction_outputs

# drivers and loads: reference reads
set read_inputs [get_ports -filter "direction == input" mem_*]
set read_outputs [get_ports -filter "direction == output" mem_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $read_inputs
set_load 8 $read_outputs

# drivers and loads: AXI4-Lite
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $csr_inputs
set_load 4 $csr_outputs

# drivers and loads: resets and test
set other_inputs [get_ports {rst_n rst_csr_n test_mode scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $other_inputs
set_load 4 [get_ports scan_out*]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set csr_clock [at_mean_arrival clk_csr]

# budgets: commands
set_input_delay {*}$core_clock -max 350 $command_inputs
set_input_delay {*}$core_clock -min 0 $command_inputs
set_output_delay {*}$core_clock -max 350 [get_ports cmd_ready]
set_output_delay {*}$core_clock -min 0 [get_ports cmd_ready]

# budgets: AXI4-Lite clock enable
set_input_delay {*}$core_clock -max 350 [get_ports clk_csr_en]
set_input_delay {*}$core_clock -min 0 [get_ports clk_csr_en]

# budgets: prediction
set_input_delay {*}$core_clock -max 400 [get_ports pred_ready]
set_input_delay {*}$core_clock -min 0 [get_ports pred_ready]
set_output_delay {*}$core_clock -max 400 $prediction_outputs
set_output_delay {*}$core_clock -min 0 $prediction_outputs

# budgets: reference reads
set_input_delay {*}$core_clock -max 500 $read_inputs
set_input_delay {*}$core_clock -min 0 $read_inputs
set_output_delay {*}$core_clock -max 550 $read_outputs
set_output_delay {*}$core_clock -min 0 $read_outputs

# budgets: AXI4-Lite, on its own clock
set_input_delay {*}$csr_clock -max 900 $csr_inputs
set_input_delay {*}$csr_clock -min 0 $csr_inputs
set_output_delay {*}$csr_clock -max 900 $csr_outputs
set_output_delay {*}$csr_clock -min 0 $csr_outputs

# budgets: resets and test
set_input_delay {*}$core_clock -max 500 $other_inputs
set_input_delay {*}$core_clock -min 0 $other_inputs
set_output_delay {*}$core_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
