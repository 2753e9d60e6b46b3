# ember_pcl implementation constraints

source constraints/ember_pcl_func.sdc

# Free scan_en
# The flow times shift paths in the functional clocks as well, so that hold
# repair covers every QN to SI hop. The sign-off modes hold scan_en instead.
unset_case_analysis [get_ports scan_en]

# Scan input hold margin
# The chain inputs' budgets count from the register nearest the clock mean.
# The flow's constraints fix that register once, on the tree as estimated,
# and sign-off picks it again at each corner on the extracted layout: at FF
# it counted scan_in[1] from a register 299 ps after the port and read hold
# 26 ps short at u_bank_sw/scan_in[1] (top-signoff-7), where the repair
# after global routing had met its 10 ps margin against the routed bank's
# views as well (probe top-grt-t2). The flow's hold repair therefore counts
# the scan inputs' minimum delay 40 ps earlier than the sign-off modes do,
# which asks it for more delay on these paths and relaxes no check.
set_input_delay {*}$core_clock -min -40 $scan_inputs

# Shift clock
create_clock -name clk_scan -period 5000 -add [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# clk_scan is the shift mode of the clk_core port. In that mode the test
# muxes give every domain clk_core, so the functional clocks and their
# derived clocks never run with it.
set_clock_groups -physically_exclusive \
  -group {clk_core clk_axi clk_axi_out clk_sense} -group clk_scan

# Shift enable
# scan_en changes only between shift and capture, so it is timed against
# clk_scan with the shift mode's budget.
set shift_clock [at_mean_arrival clk_scan]
set_input_delay {*}$shift_clock -max 2000 [get_ports scan_en]
set_input_delay {*}$shift_clock -min 0 [get_ports scan_en]

# AXI output hold in the flow
# The flow times the slow and fast corners in one session, and there the
# forwarded clock's path to clk_axi_out takes the slow corner's delays in
# the fast corner's hold check (its clock gate read 342 ps against 242 ps on
# the launching side), so every AXI output read about 220 ps short of hold
# and repair stopped on them. Timed a corner to a session, as sign-off
# does, they met hold by 106 ps (top-signoff-2). The flow leaves their hold
# to sign-off; setup stays timed.
set_false_path -hold -to [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*]}]
