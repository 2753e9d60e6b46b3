# Placed setup repair

# The flow repairs timing next after the clock tree, so the spine's long
# wires are repaired here, where the placed timing is judged. Hold waits for
# the tree.
estimate_parasitics -placement
puts "top_place_repair: before repair"
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 0 -repair_tns 100

# Buffer the test mode net
# test_mode is held at 0 by case analysis, so repair leaves its net alone,
# and it reached the clock muxes' select inputs from the south end with
# 577 ps of slew at SS (top-signoff-2). It is freed for one more repair.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Legalize the new buffers
detailed_placement
optimize_mirroring
estimate_parasitics -placement
puts "top_place_repair: after repair"
report_worst_slack -max
report_tns

# Connect the supplies of the cells added since the floorplan
global_connect
