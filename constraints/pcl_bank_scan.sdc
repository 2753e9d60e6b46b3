# pcl_bank scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk_scan -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Scan shift on
# Every scan flop takes SI and the write clock gate is held open by its test
# enable, so all registers shift on clk_scan.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take a wider derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every timed port
set scan_clock [at_mean_arrival clk_scan]
set timed_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_clock -max 2000 $timed_inputs
set_input_delay {*}$scan_clock -min 0 $timed_inputs
set_output_delay {*}$scan_clock -max 2000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]

# Write data hold at the SRAMs
# In shift, the write clock gate is held open and every register shifts, so
# the SRAMs write whatever passes through the write command registers, at
# any edge. What they store in shift is not part of any scan test: the scan
# chains hold registers only, the SRAMs are not on them, and a capture after
# shift reads rows whose contents the shift data set arbitrarily anyway. A
# race at wd_in in shift changes only which arbitrary value an SRAM keeps.
# The functional mode's reason for the same exception is in its constraints.
set_false_path -hold -to [get_pins {u_table*u_ram/wd_in* u_action*u_ram/wd_in*}]
