# pcl_bank functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 840 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan shift off
# Functional timing holds scan_en low, so the scan flops capture D and the
# write clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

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

# Write data hold at the SRAMs
# The write data register loads one edge before a table write (E3) or the
# action write (E7) and keeps its value until the next write command, which
# the spine sends at least eight cycles later. So it never changes at an edge
# where an SRAM writes, and the hold check at the SRAMs' data pins guards a
# race that cannot occur. With the check, hold repair put buffers into the
# 256-bit bus on its way to the far columns, where setup then missed by
# 151 ps (bank-signoff-3). The SRAM simulation models check the claim: any
# simulation in which wd_in changes at the edge of a write fails.
set_false_path -hold -to [get_pins {u_table*u_ram/wd_in* u_action*u_ram/wd_in*}]

# Spine interface
# The spine's E1 registers launch the key and write command, and the spine's
# result stage captures the E8 outputs. The budgets come from the routed top
# (flat timing run flat-1). After the bank pins, the spine's best-of-four
# compare takes 378 to 394 ps and its wiring to the centre about 100 ps more,
# so outputs get 560 ps. The key and the write command run from the south end
# to the far banks' pins, about 300 um, which takes 350 to 400 ps once
# buffered, so inputs get 520 ps. The bank keeps 295 ps from an input pin to
# its input register and 255 ps from its result register to an output pin,
# as both registers stand at the spine edge.
set spine_inputs [get_ports {rst_n in_key_valid in_key[*] in_wr_valid in_wr_target[*] in_wr_row[*] in_wr_data[*]}]
set spine_outputs [get_ports {out_valid out_hit out_index[*] out_priority[*] out_action[*]}]
set input_budget 520
set output_budget 560
set spine_clock [at_mean_arrival clk_core]
set_input_delay {*}$spine_clock -max $input_budget $spine_inputs
set_input_delay {*}$spine_clock -min 0 $spine_inputs
set_output_delay {*}$spine_clock -max $output_budget $spine_outputs
set_output_delay {*}$spine_clock -min 0 $spine_outputs

# Test interface
# The chain ports are wired to neighbouring partitions and the spine like the
# functional ports, so they get the same budgets.
set test_inputs [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$spine_clock -max $input_budget $test_inputs
set_input_delay {*}$spine_clock -min 0 $test_inputs
set_output_delay {*}$spine_clock -max $output_budget $test_outputs
set_output_delay {*}$spine_clock -min 0 $test_outputs
