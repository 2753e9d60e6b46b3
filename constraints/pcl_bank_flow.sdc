# pcl_bank implementation constraints

source constraints/pcl_bank_func.sdc

# Free scan_en
# The flow times shift paths too, so that hold repair covers every QN to SI
# hop. The sign-off modes hold scan_en instead.
unset_case_analysis [get_ports scan_en]

# Scan input hold margin
# The chain inputs' first scan flops sit on leaves up to 58 ps after the
# register that the port budgets count from, and sign-off read their hold
# at FF 13 ps short on the extracted layout (bank-signoff-11), where the
# repair after global routing had kept its 10 ps margin on estimated wires.
# The flow's hold repair therefore counts the scan inputs' minimum delay
# 30 ps earlier than the sign-off modes do, which asks it for more delay on
# these paths and relaxes no check.
set_input_delay {*}$spine_clock -min -30 $test_inputs

# Shift clock
create_clock -name clk_scan -period 5000 -add [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# clk_core and clk_scan are the two modes of one port and never run together.
set_clock_groups -physically_exclusive -group clk_core -group clk_scan

# Shift enable
# scan_en changes only between shift and capture, so it is timed against
# clk_scan with the shift mode's budget.
set shift_clock [at_mean_arrival clk_scan]
set_input_delay {*}$shift_clock -max 2000 [get_ports scan_en]
set_input_delay {*}$shift_clock -min 0 [get_ports scan_en]
