# Bank global routing capacity and repair settings

# Set the layer capacities
# The floorplan stored the platform's quarter off every layer. The bank's
# SRAM columns leave only the channels to the vertical layers, so M3 to M6
# keep nearly all their tracks, and M2, crowded by pin access next to the
# cells, keeps its quarter. With 10% off M3 to M6, 36 of overflow was left
# after the tree, and the flow's later incremental routes stop on any
# overflow (GRT-0116).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.05

# Electrical margins for the repair after global routing
# The repair's slew and capacitance limits are the libraries' own. Timed on
# the global routes, the bank met them; extracted after detailed routing,
# 54 pins were over the 320 ps limit at SS by up to 17% (bank-signoff-18):
# a scan flop driving 104 um to a gate, a BUFx5 driving 61 loads over
# 79 um, and a BUFx24 repeater's 145 um wire. The repair after global
# routing therefore works to 20% inside both limits. The earlier stages
# keep no margin: set from placement on, 20% margins put 2,479 hold
# buffers into the tree stage and left setup 40 ps worse at global route
# (bank-route-6a).
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# No buffer removal in the repair after global routing
# The setup repair there took out 27 buffers, among them the repeaters
# between a write data driver and the far column's SRAMs, so place9431, a
# BUFx5, drove nine loads over 180 um, and sign-off read 469 ps of slew at
# SS on its far loads (release-4, bank-signoff-19); the repair's own electrical pass had
# already run. Setup at that stage is repaired by sizing and Vt swaps only.
set ::env(SKIP_BUFFER_REMOVAL) 1
# With both settings (bank-route-16, bank-signoff-21), sign-off read 5 pins
# over the slew limit at SS (worst 329 ps, where release-4's bank had 27,
# worst 469 ps), hold at FF -6.1 ps (-14.7), setup met after the post-route
# ECO, and the router left one marker and no short after 30 iterations.
