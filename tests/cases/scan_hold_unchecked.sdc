# Bad input for the shift-mode hold stage: the shift constraints with the
# hold checks at the AXI registers' scan inputs taken away. The stage must
# stop on the scan inputs left without a hold check.
source constraints/ember_pcl_scan.sdc
set_false_path -hold -to [get_pins {u_axi.*/SI}]
