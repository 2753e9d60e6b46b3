# pcl_bank flow settings

# Paths are relative to the repository root, where the Makefile runs the flow.

# Design
export DESIGN_NAME     = pcl_bank
export DESIGN_NICKNAME = pcl_bank
export PLATFORM        = asap7

export VERILOG_FILES = rtl/pcl_bank.sv \
                       rtl/pcl_cascade_and.sv \
                       rtl/pcl_stride_table.sv \
                       rtl/pcl_action_table.sv \
                       rtl/pcl_prio_enc.sv \
                       rtl/pcl_clk_gate.sv
export SDC_FILE      = constraints/pcl_bank_flow.sdc

# SRAM views from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND    = slang
export ABC_CLOCK_PERIOD_IN_PS = 840

# The cascade stages keep their own hierarchy, because flattened logic
# optimization folds them into one wide AND near a single channel. The
# front end names each instance's module after its path.
export SYNTH_KEEP_MODULES = pcl_cascade_and$$pcl_bank.u_cascade_1 \
                            pcl_cascade_and$$pcl_bank.u_cascade_2

# Floorplan
# The SRAMs take 31,473 um2 (20 x 1556.1 + 351.1). The placed cells and
# taps take about 1,830 um2: 1,010 um2 from synthesis, 150 um2 more for the
# scan flops, 130 um2 of taps and 540 um2 of buffers. At 53% that is a
# 62,840 um2 core, 2:1 with a 1.08 um margin. The die is 178.2 um high,
# 330 double rows, because that height maps the M4 pin tracks onto
# themselves when the bank is mirrored about x. The core is then
# 62,360 um2 at 53.4%.
export DIE_AREA  = 0 0 356.4 178.2
export CORE_AREA = 1.08 1.08 355.32 177.12

export POST_FLOORPLAN_TCL  = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/bank_macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = flow/scripts/bank_pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL  = flow/scripts/bank_io.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = flow/scripts/bank_global_place.tcl

# A result register that ends a chain would fork scan_out with its port.
export SCAN_NOT_LAST = out_*

# The router's estimate over the SRAM columns makes routability-driven
# placement inflate the channel cells by over 400% until it diverges
# (GPL-0305), so placement is driven by timing and wirelength alone.
export GPL_ROUTABILITY_DRIVEN = 0

export POST_DETAIL_PLACE_TCL = flow/scripts/bank_place_repair.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Clock tree
# The tree is built with the SRAMs taken off the clock net, and each SRAM
# then joins the nearest ungated leaf. Timing repair follows in the hook,
# once the port budgets are measured from the built tree.
export PRE_CTS_TCL            = flow/scripts/bank_cts_setup.tcl
export POST_CTS_TCL           = flow/scripts/bank_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_FLOW_SDC          = constraints/pcl_bank_flow.sdc
# A BUFx24 root, BUFx16f and BUFx12 branches and leaves of up to 16 sinks
# within 40 um. Leaves of 24 sinks within 60 um gave clock pin slews up to
# 272 ps at TT against 60 ps (bank-signoff-2).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_size 16 -sink_clustering_max_diameter 40 -distance_between_buffers 60
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10

# Global and detailed routing
# The hook sets the layer capacities, which the floorplan would otherwise
# have fixed at the platform's. The first route may end with overflow for
# the detailed router to resolve.
export PRE_GLOBAL_ROUTE_TCL  = flow/scripts/bank_fastroute.tcl
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 20 -allow_congestion -verbose
# The repair after global routing times each net from its route, about 20
# minutes. Without it, repair after the tree alone left hold at -48 ps at SS
# and -34 ps at FF on the extracted layout (bank-signoff-2).
export SKIP_INCREMENTAL_REPAIR = 0
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_REPORT_METRICS   = 1

# Detailed routing
# Capped at three iterations, the router left 6,207 markers, 98% of them in
# the channel beside the seventh column, which now takes twice its width.
# A cap of 15 iterations left 5 markers on the earlier layout; with the
# registered enable reset it left 37, still falling (116, 87, 70 and 37
# over its last four iterations, bank-signoff-18), so the cap is 30. The
# router stops by itself once no marker is left.
export DETAILED_ROUTE_END_ITERATION = 30

# Final
# The fakeram views have no layout. The final hook renames the scan
# stitch's bracketed objects.
export GDS_ALLOW_EMPTY      = fakeram7_.*
# SLVT cells come in at the post-route ECO alone (flow/scripts/route_eco.tcl),
# so their layout joins the platform's LVT and RVT layouts here.
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export PRE_FINAL_REPORT_TCL = flow/scripts/final_names.tcl
