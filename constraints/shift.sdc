# Scan shift mode of affine_mc, in ps and fF

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Shift opens every clock gate through its test enable and bypasses both reset synchronizers.
# The csr gate is held open as well, so its registers run on clk and no clk_csr is declared.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its delays take a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set inputs [get_ports -filter "direction == input" {cmd_* clk_csr_en pred_* mem_* csr_* rst_n rst_csr_n test_mode scan_en scan_in*}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 4 [all_outputs]

# tester budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk]
set_input_delay {*}$shift_clock -max 2000 $inputs
set_input_delay {*}$shift_clock -min 0 $inputs
set_output_delay {*}$shift_clock -max 2000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]
