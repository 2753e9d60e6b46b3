# ember_pcl flow settings

# Paths are relative to the repository root, where the Makefile runs the flow.

# Design
export DESIGN_NAME     = ember_pcl
export DESIGN_NICKNAME = ember_pcl
export PLATFORM        = asap7

export VERILOG_FILES = rtl/ember_pcl.sv \
                       rtl/pcl_key_ingress.sv \
                       rtl/pcl_bank_station.sv \
                       rtl/pcl_range_check.sv \
                       rtl/pcl_select4.sv \
                       rtl/pcl_axi_regs.sv \
                       rtl/pcl_sensor_if.sv \
                       rtl/pcl_sensor.sv \
                       rtl/pcl_clk_gate.sv \
                       rtl/pcl_clk_mux.sv \
                       rtl/pcl_clk_div2.sv \
                       rtl/pcl_sync.sv \
                       rtl/pcl_reset_sync.sv
export SDC_FILE      = constraints/ember_pcl_flow.sdc

# Bank abstract and sensor views
# flow/scripts/top_bank_views.tcl writes the bank views from the bank's own
# database, one corner a session.
BANK_VIEWS ?= build/ember_pcl/bank_views

export ADDITIONAL_LEFS = $(BANK_VIEWS)/pcl_bank.lef \
                         views/pcl_sensor.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/pcl_bank_ss.lib \
                         views/pcl_sensor_ss.lib

# Libraries and corners
# LVT comes first, as in the bank, so flops and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/pcl_bank_ss.lib views/pcl_sensor_ss.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/pcl_bank_ff.lib views/pcl_sensor_ff.lib

# Synthesis
# The banks and the sensor stay black boxes. Their views come from the
# Liberty files above, so the bank's own sources are not read.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = pcl_bank pcl_sensor
export ABC_CLOCK_PERIOD_IN_PS = 840

# The four bank stations keep their own hierarchy, because they are copies
# of one register bank and flattened synthesis merges them into one.
export SYNTH_KEEP_MODULES = pcl_bank_station$$ember_pcl.u_station_sw \
                            pcl_bank_station$$ember_pcl.u_station_nw \
                            pcl_bank_station$$ember_pcl.u_station_se \
                            pcl_bank_station$$ember_pcl.u_station_ne

# Floorplan
# Width: two banks (356.4 um), two 12 um channels and a 50 um spine, rounded
# down to whole sites (spine 49.98 um). Height: two banks (178.2 um) and a
# 12 um channel, rounded down to whole rows. Both have 1.08 um margins, so
# no supply rail lies on the die edge.
export DIE_AREA  = 0 0 788.94 370.44
export CORE_AREA = 1.08 1.08 787.86 369.36

export FOOTPRINT_TCL       = flow/scripts/top_io.tcl
export POST_FLOORPLAN_TCL  = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/top_floorplan.tcl
export MACRO_ROWS_HALO_X   = 4
export MACRO_ROWS_HALO_Y   = 4
export PDN_TCL             = flow/scripts/top_pdn.tcl

# Placement
# The timing-driven placer's buffering stops with RSZ-2008 on the long
# two-pin scan nets from the south end to the north banks, so placement is
# driven by wire length and the resize step buffers those nets. The
# routability mode read the bank edges as congestion and never converged
# (overflow 0.8 after 1,600 iterations); the spine alone converges in 300.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0

# South end and scan chains
# After global placement the key registers and the range checkers are moved
# into the spine's south end, and the chains are stitched. The spine owns
# scan_in[19:16] and scan_out[19:16]. Its chains lie side by side, each from
# the south end to the north end, as the ports do. A chain must not end on a
# synchronizer's first stage, so that scan_out never shows a value just
# sampled from another clock.
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_global_place.tcl
export SCAN_FIRST            = 16
export SCAN_CHAINS           = 4
export SCAN_SIDE_BY_SIDE     = 1
export SCAN_NOT_LAST         = *_sync*stage*

export POST_DETAIL_PLACE_TCL = flow/scripts/top_place_repair.tcl

# Electrical repair margins
# The repair after placement and after global routing judges slew and
# capacitance on estimated wires, and sign-off's extraction read 134 pins
# over the 320 ps slew limit at SS that the repair had passed
# (top-signoff-3). The repair now aims 20% inside both limits.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Routing
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The divider's clock gate moves to an early tap after the tree is built.
# Timing repair follows in the hook, once the port budgets are measured from
# the built tree.
export PRE_CTS_TCL            = flow/scripts/top_cts_setup.tcl
export POST_CTS_TCL           = flow/scripts/top_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC           = constraints/ember_pcl_flow.sdc
# Latency balancing is left off. With it, the tree builder delayed the
# whole spine by 160 delay buffers to line it up behind the range checkers'
# clock gates, and the spine's registers came 500 to 1,600 ps after the
# port.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10

# Global and detailed routing
# The repair after global routing times each net from its route. The tree's
# hook repairs setup only, on placement wires, which left the key nets to
# the far banks with 800 ps slews (top-signoff-1). The global route stage's
# session, which loads both corners, repairs slew and capacitance only
# (flow/scripts/top_grt_hook.tcl); timing follows in a stage of its own,
# one corner a session, because with both corners loaded one corner's
# checks gave clk_axi the other corner's delays.
export MIN_CLK_ROUTING_LAYER   = M5
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = flow/scripts/top_grt_hook.tcl
export SKIP_REPORT_METRICS   = 1

# Detailed routing
# The router runs to its own stop. With the spine placed by its data flow it
# reached no violation after seven iterations, 2 h 13 min on 7 threads
# (top-route-3).
export DETAILED_ROUTE_END_ITERATION = 64

# Final
# The banks' layout is merged in. The sensor and the SRAMs have none. SLVT
# cells come in at the post-route ECO alone (flow/scripts/route_eco.tcl), so
# their layout joins the platform's LVT and RVT layouts here.
export ADDITIONAL_GDS  = $(BANK_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = (fakeram7_.*|pcl_sensor)
export PRE_FINAL_REPORT_TCL = flow/scripts/top_final_rc.tcl
