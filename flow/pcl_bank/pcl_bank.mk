# pcl_bank flow

BANK_CONFIG  := flow/pcl_bank/config.mk
BANK_WORK    ?= build/pcl_bank
BANK_STAMPS  := $(BANK_WORK)/stamps
BANK_RESULTS := $(BANK_WORK)/results/asap7/pcl_bank/base
BANK_PLACED  := $(BANK_RESULTS)/3_place.odb

BANK_RTL := $(shell sed -n '/^export VERILOG_FILES/,/[^\\]$$/p' $(BANK_CONFIG) | grep -o 'rtl/[A-Za-z0-9_]*\.sv')
BANK_SDC := constraints/pcl_bank_flow.sdc constraints/pcl_bank_func.sdc

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the
# command line. DFFHQx4 has Q and no scan twin.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(BANK_DONT_USE)'

# Settings read by each stage
# Every setting not listed for a later stage counts as a synthesis input.
# Comments and blank lines count for nothing. A later stage's setting must
# fit on one line, or its continuation lines count as synthesis inputs.
empty :=
space := $(empty) $(empty)
bank_pattern = ^export +($(subst $(space),|,$(strip $(1)))) +[:?+]?=

BANK_FLOORPLAN_VARS := DIE_AREA CORE_AREA POST_FLOORPLAN_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
BANK_MACRO_VARS     := MACRO_PLACEMENT_TCL
BANK_TAPCELL_VARS   := MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
BANK_PDN_VARS       := PDN_TCL
BANK_SKIP_IO_VARS   := PLACE_DENSITY
BANK_IO_VARS        := PRE_IO_PLACEMENT_TCL IO_PLACER_H IO_PLACER_V
BANK_GP_VARS        := POST_GLOBAL_PLACE_TCL SCAN_NOT_LAST GPL_ROUTABILITY_DRIVEN
BANK_DETAIL_VARS    := POST_DETAIL_PLACE_TCL
BANK_CTS_VARS       := PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING BANK_FLOW_SDC CTS_ARGS \
                       SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
BANK_GRT_VARS       := PRE_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR MIN_CLK_ROUTING_LAYER \
                       SKIP_REPORT_METRICS
BANK_ROUTE_VARS     := DETAILED_ROUTE_END_ITERATION
BANK_FINAL_VARS     := GDS_ALLOW_EMPTY ADDITIONAL_GDS PRE_FINAL_REPORT_TCL
BANK_LATER_VARS     := $(BANK_FLOORPLAN_VARS) $(BANK_MACRO_VARS) $(BANK_TAPCELL_VARS) \
                       $(BANK_PDN_VARS) $(BANK_SKIP_IO_VARS) $(BANK_IO_VARS) $(BANK_GP_VARS) \
                       $(BANK_DETAIL_VARS) $(BANK_CTS_VARS) $(BANK_GRT_VARS) $(BANK_ROUTE_VARS) \
                       $(BANK_FINAL_VARS)

BANK_SYNTH_SETTINGS     = grep -v -E '$(call bank_pattern,$(BANK_LATER_VARS))|^ *(\#|$$)' $(BANK_CONFIG) || true
BANK_FLOORPLAN_SETTINGS = grep -E '$(call bank_pattern,$(BANK_FLOORPLAN_VARS))' $(BANK_CONFIG) || true
BANK_MACRO_SETTINGS     = grep -E '$(call bank_pattern,$(BANK_MACRO_VARS))' $(BANK_CONFIG) || true
BANK_TAPCELL_SETTINGS   = grep -E '$(call bank_pattern,$(BANK_TAPCELL_VARS))' $(BANK_CONFIG) || true
BANK_PDN_SETTINGS       = grep -E '$(call bank_pattern,$(BANK_PDN_VARS))' $(BANK_CONFIG) || true
BANK_SKIP_IO_SETTINGS   = grep -E '$(call bank_pattern,$(BANK_SKIP_IO_VARS))' $(BANK_CONFIG) || true
BANK_IO_SETTINGS        = grep -E '$(call bank_pattern,$(BANK_IO_VARS))' $(BANK_CONFIG) || true
BANK_GP_SETTINGS        = grep -E '$(call bank_pattern,$(BANK_GP_VARS))' $(BANK_CONFIG) || true
BANK_DETAIL_SETTINGS    = grep -E '$(call bank_pattern,$(BANK_DETAIL_VARS))' $(BANK_CONFIG) || true
BANK_CTS_SETTINGS       = grep -E '$(call bank_pattern,$(BANK_CTS_VARS))' $(BANK_CONFIG) || true
BANK_GRT_SETTINGS       = grep -E '$(call bank_pattern,$(BANK_GRT_VARS))' $(BANK_CONFIG) || true
BANK_ROUTE_SETTINGS     = grep -E '$(call bank_pattern,$(BANK_ROUTE_VARS))' $(BANK_CONFIG) || true
BANK_FINAL_SETTINGS     = { grep -E '$(call bank_pattern,$(BANK_FINAL_VARS))' $(BANK_CONFIG) || true; }; \
                          echo MERGE_LEFS=$(BANK_MERGE_LEFS)

# Synthesis
$(eval $(call flow_stage,$(BANK_STAMPS),synth,\
  $$(BANK_ORFS) do-yosys-canonicalize do-yosys do-1_synth,,\
  $(BANK_RTL) $(BANK_SDC),$$(BANK_SYNTH_SETTINGS)))

# Floorplan, scan swap, macros, taps and power grid
$(eval $(call flow_stage,$(BANK_STAMPS),floorplan,\
  $$(BANK_ORFS) do-2_1_floorplan,synth,\
  flow/scripts/scan_swap.tcl,$$(BANK_FLOORPLAN_SETTINGS)))
$(eval $(call flow_stage,$(BANK_STAMPS),macros,\
  $$(BANK_ORFS) do-2_2_floorplan_macro,floorplan,\
  flow/scripts/bank_macros.tcl,$$(BANK_MACRO_SETTINGS)))
$(eval $(call flow_stage,$(BANK_STAMPS),tapcell,\
  $$(BANK_ORFS) do-2_3_floorplan_tapcell,macros,,$$(BANK_TAPCELL_SETTINGS)))
$(eval $(call flow_stage,$(BANK_STAMPS),pdn,\
  $$(BANK_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,tapcell,\
  flow/scripts/bank_pdn.tcl,$$(BANK_PDN_SETTINGS)))

# Placement, pins and scan stitch
$(eval $(call flow_stage,$(BANK_STAMPS),place_skip_io,\
  $$(BANK_ORFS) do-3_1_place_gp_skip_io,pdn,,$$(BANK_SKIP_IO_SETTINGS)))
$(eval $(call flow_stage,$(BANK_STAMPS),place_io,\
  $$(BANK_ORFS) do-3_2_place_iop,place_skip_io,\
  flow/scripts/bank_io.tcl,$$(BANK_IO_SETTINGS)))
$(eval $(call flow_stage,$(BANK_STAMPS),place_global,\
  $$(BANK_ORFS) do-3_3_place_gp,place_io,\
  flow/scripts/bank_global_place.tcl flow/scripts/scan_stitch.tcl,$$(BANK_GP_SETTINGS)))
$(eval $(call flow_stage,$(BANK_STAMPS),place_detail,\
  $$(BANK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,place_global,\
  flow/scripts/bank_place_repair.tcl,$$(BANK_DETAIL_SETTINGS)))

# Clock tree and repair
$(eval $(call flow_stage,$(BANK_STAMPS),cts,\
  $$(BANK_ORFS) do-4_1_cts do-4_cts,place_detail,\
  flow/scripts/bank_cts_setup.tcl flow/scripts/bank_cts_repair.tcl $(BANK_SDC),$$(BANK_CTS_SETTINGS)))

# Global route, detailed route and fill
$(eval $(call flow_stage,$(BANK_STAMPS),grt,\
  $$(BANK_ORFS) do-5_1_grt,cts,\
  flow/scripts/bank_fastroute.tcl,$$(BANK_GRT_SETTINGS)))
$(eval $(call flow_stage,$(BANK_STAMPS),route,\
  $$(BANK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,grt,,$$(BANK_ROUTE_SETTINGS)))

# Post-route ECO
# Threshold-voltage swaps on the routed database, one corner a session
# (flow/scripts/route_eco.tcl): setup at the slow corner, hold at the fast
# corner, the hold swaps' setup guard at the slow corner, then the check at
# each corner. The swaps are kept only if both corners time the result
# better. Setup swaps may go on to SLVT, whose layout the final stage
# merges (ADDITIONAL_GDS). The two-corner version kept 36 hold swaps that its own session
# timed as no worse (setup +2.7 ps before and after), and sign-off then
# read setup at SS 13 ps worse (-79.4 to -92.7 ps, bank-signoff-4 to
# bank-signoff-5).
BANK_ECO_VARS := ECO_SDC=constraints/pcl_bank_flow.sdc ECO_SLVT=1 ECO_PASSES=2 ECO_SETUP_GUARD=10 ECO_HOLD_GUARD=10 ECO_SLVT_SHARE=0.05
BANK_ECO_FILES := $(addprefix $(BANK_RESULTS)/5_4_route_eco,.done .odb .setup.swaps .hold.swaps .swaps \
                    .slow.before .fast.before .slow.after .fast.after)
bank_eco_session = $$(BANK_ORFS) run RUN_SCRIPT=flow/scripts/route_eco.tcl \
    RUN_LOG_NAME_STEM=5_4_route_eco_$(1) CORNERS=$(2) ECO_STEP=$(1) $(BANK_ECO_VARS)
$(eval $(call flow_stage,$(BANK_STAMPS),route_eco,\
  rm -f $(BANK_ECO_FILES) && \
  $(call bank_eco_session,setup,slow) && \
  $(call bank_eco_session,hold,fast) && \
  $(call bank_eco_session,guard,slow) && \
  $(call bank_eco_session,check_slow,slow) && \
  $(call bank_eco_session,check_fast,fast) && \
  test -f $(BANK_RESULTS)/5_4_route_eco.done,route,\
  flow/scripts/route_eco.tcl $(BANK_SDC),echo $(BANK_ECO_VARS)))

# The ECO's check on a bad input
# On a copy of the router's database, the setup and hold steps run with no
# passes, for the starting figures; tests/cases/route_eco_bad.tcl then
# writes a swap list that moves the worst setup path's LVT cells to RVT,
# and the check must keep the router's database. The run target pipes the
# session through tee, so the logs and the databases decide.
BANK_ECO_BAD := build/pcl_bank_eco_bad
BANK_ECO_BAD_RESULTS := $(BANK_ECO_BAD)/results/asap7/pcl_bank/base
bank_eco_bad_session = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_CONFIG) \
  WORK_HOME=$(BANK_ECO_BAD) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(BANK_DONT_USE)' run \
  RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=5_4_route_eco_$(2) CORNERS=$(3) ECO_STEP=$(2) \
  $(BANK_ECO_VARS) ECO_PASSES=0 >> $(BANK_ECO_BAD)/run.log 2>&1

.PHONY: bank-route-eco-bad
bank-route-eco-bad: $(BANK_STAMPS)/route.done
	rm -rf $(BANK_ECO_BAD) && mkdir -p $(BANK_ECO_BAD_RESULTS)
	cp $(BANK_RESULTS)/5_3_fillcell.odb $(BANK_RESULTS)/5_route.sdc $(BANK_ECO_BAD_RESULTS)/
	$(call bank_eco_bad_session,flow/scripts/route_eco.tcl,setup,slow)
	$(call bank_eco_bad_session,flow/scripts/route_eco.tcl,hold,fast)
	$(call bank_eco_bad_session,tests/cases/route_eco_bad.tcl,bad,slow)
	$(call bank_eco_bad_session,flow/scripts/route_eco.tcl,check_slow,slow)
	$(call bank_eco_bad_session,flow/scripts/route_eco.tcl,check_fast,fast)
	@grep "route_eco_bad: .* swaps to a slower threshold" $(BANK_ECO_BAD)/run.log \
	  || { echo "bank-route-eco-bad: no bad swap list was written"; exit 1; }
	@grep "route_eco: the swaps are not kept" $(BANK_ECO_BAD)/run.log \
	  || { echo "bank-route-eco-bad: the check kept the bad swaps, but it must not"; exit 1; }
	@cmp -s $(BANK_ECO_BAD_RESULTS)/5_route.odb $(BANK_ECO_BAD_RESULTS)/5_3_fillcell.odb \
	  || { echo "bank-route-eco-bad: 5_route.odb is not the router's database"; exit 1; }
	@echo "bank-route-eco-bad: the check kept the router's database"

# Final database, report and GDS
# The layout merge places each cell from the LEF files of its technology
# file. The flow's list lacks the SLVT cells that the post-route ECO puts
# in: the merge made empty stand-ins for them, and sign-off found 772 cells
# away from their places in the GDS (bank-signoff-8). The merge therefore
# runs on its own, with the technology file written again from a list
# given here in whole: the SRAMs' LEF (the list of the bank's
# configuration), the RVT LEF (which the platform adds to that list for its
# second threshold, and which a list given on the command line replaces;
# without it every RVT cell stood on a stand-in and sign-off found 39,418
# cells away from their places, bank-signoff-9) and the SLVT LEF.
VT_LEFS         := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
BANK_MERGE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                   $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(VT_LEFS)
$(eval $(call flow_stage,$(BANK_STAMPS),final,\
  $$(BANK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
  rm -f $(BANK_WORK)/objects/asap7/pcl_bank/base/klayout.lyt && \
  $$(BANK_ORFS) do-gds 'ADDITIONAL_LEFS=$(BANK_MERGE_LEFS)',route_eco,\
  flow/scripts/final_names.tcl,\
  $$(BANK_FINAL_SETTINGS)))

# Routed bank views for sign-off and hand-off
# One session per corner, with the routed bank's extracted parasitics.
# BANK_INPUT_SLEW is the transition limit that the views give the bank's
# data input pins (see flow/scripts/block_views.tcl); the bank's own
# constraints drive each input with a BUFx4.
BANK_VIEWS_DIR  := $(BANK_WORK)/views
BANK_INPUT_SLEW := 150

# The ECO's SLVT cells need their Liberty in the views. The views script
# names a corner in lower case (VIEW_EXTRA_LIBS), so each corner's SLVT
# files are linked under that name.
BANK_SLVT_DIR  := $(BANK_WORK)/slvt_libs
BANK_SLVT_LIBS := AO:211120.lib.gz INVBUF:220122.lib.gz OA:211120.lib.gz SIMPLE:211120.lib.gz
BANK_SLVT_LINKS = mkdir -p $(BANK_SLVT_DIR) && \
  for corner in ss tt ff; do \
    tag=$$(echo $$corner | tr a-z A-Z); \
    for part in $(BANK_SLVT_LIBS); do \
      family=$${part%%:*}; release=$${part\#*:}; \
      target=$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$${family}_SLVT_$${tag}_nldm_$$release; \
      test -f $$target || { echo "views: $$target not found"; exit 1; }; \
      ln -sfn $$target $(BANK_SLVT_DIR)/asap7sc7p5t_$${family}_SLVT_$$corner.lib.gz; \
    done; \
  done
BANK_VIEW_EXTRA_LIBS = $(foreach part,$(BANK_SLVT_LIBS),$(BANK_SLVT_DIR)/asap7sc7p5t_$(firstword $(subst :, ,$(part)))_SLVT_CORNER.lib.gz)

$(eval $(call flow_stage,$(BANK_STAMPS),views,\
  $$(BANK_SLVT_LINKS) && \
  for corner in ss tt ff; do \
    VIEW_DESIGN=pcl_bank VIEW_DB=$(BANK_RESULTS)/6_final.odb VIEW_SPEF=$(BANK_RESULTS)/6_final.spef \
    VIEW_SDC=constraints/pcl_bank_func.sdc VIEW_CORNER=$$$$corner VIEW_DIR=$(BANK_VIEWS_DIR) VIEW_PIN_SEGMENT=10.8 \
    VIEW_INPUT_SLEW=$(BANK_INPUT_SLEW) DONT_USE_CELLS='$(BANK_DONT_USE)' VIEW_EXTRA_LIBS='$(BANK_VIEW_EXTRA_LIBS)' \
    openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/block_views.tcl \
      > $(BANK_VIEWS_DIR).$$$$corner.log 2>&1 || { tail -20 $(BANK_VIEWS_DIR).$$$$corner.log; exit 1; }; \
  done,final,\
  flow/scripts/block_views.tcl constraints/pcl_bank_func.sdc,\
  echo VIEW_INPUT_SLEW=$(BANK_INPUT_SLEW) SLVT=$(BANK_SLVT_LIBS)))

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-route-eco bank-final bank-views bank-check \
        bank-check-bad bank-picture
bank-synth: $(BANK_STAMPS)/synth.done
bank-floorplan: $(BANK_STAMPS)/pdn.done
bank-place: $(BANK_STAMPS)/place_detail.done
bank-cts: $(BANK_STAMPS)/cts.done
bank-grt: $(BANK_STAMPS)/grt.done
bank-route: $(BANK_STAMPS)/route.done
bank-route-eco: $(BANK_STAMPS)/route_eco.done
bank-final: $(BANK_STAMPS)/final.done
bank-views: $(BANK_STAMPS)/views.done

# Floorplan and scan targets on the placed bank
BANK_CHECK = openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

bank-check: $(BANK_STAMPS)/place_detail.done
	CHECK_DB=$(BANK_PLACED) CHECK_CONFIG=$(BANK_CONFIG) $(BANK_CHECK)

# Global route trial on the placed bank
# The trial reports the overflow of each column and channel and the M6
# crossings of each column. It is not a flow stage yet.
BANK_ROUTE_TRIAL := $(BANK_WORK)/route_trial
BANK_LAYER = $(shell sed -n 's/^export $(1) *= *//p' $(BANK_CONFIG))

.PHONY: bank-route-trial
bank-route-trial: $(BANK_STAMPS)/place_detail.done
	@mkdir -p $(BANK_ROUTE_TRIAL)
	ROUTE_DB=$(BANK_PLACED) ROUTE_REPORTS=$(BANK_ROUTE_TRIAL) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  MIN_ROUTING_LAYER=$(call BANK_LAYER,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call BANK_LAYER,MAX_ROUTING_LAYER) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/bank_route_global.tcl \
	  > $(BANK_ROUTE_TRIAL)/route.log 2>&1 || { tail -20 $(BANK_ROUTE_TRIAL)/route.log; exit 1; }
	grep -E '^bank_route_global|GRT-0018|^Total ' $(BANK_ROUTE_TRIAL)/route.log

# Picture of the placed bank
bank-picture: $(BANK_STAMPS)/place_detail.done
	PICTURE_DB=$(BANK_PLACED) PICTURE=doc/images/pcl_bank_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/scripts/bank_picture.tcl

# The check must fail on planted faults
BANK_BAD := $(BANK_WORK)/bad

bank-check-bad: $(BANK_STAMPS)/place_detail.done
	@mkdir -p $(BANK_BAD)
	GOOD_DB=$(BANK_PLACED) BAD_DB=$(BANK_BAD)/floorplan.odb \
	  openroad -no_init -no_splash -exit tests/cases/bank_bad_floorplan.tcl
	CHECK_DB=$(BANK_BAD)/floorplan.odb CHECK_CONFIG=$(BANK_CONFIG) \
	  $(BANK_CHECK) > $(BANK_BAD)/floorplan.log 2>&1; test $$? -eq 1
	grep '^FAIL macros' $(BANK_BAD)/floorplan.log
	grep '^FAIL pin_edge' $(BANK_BAD)/floorplan.log
	grep '^FAIL scan_chains' $(BANK_BAD)/floorplan.log
	grep '^FAIL supply_pins' $(BANK_BAD)/floorplan.log
	CHECK_DB=$(BANK_PLACED) CHECK_CONFIG=tests/cases/bank_bad_layer.mk \
	  $(BANK_CHECK) > $(BANK_BAD)/layer.log 2>&1; test $$? -eq 1
	grep '^FAIL layer_setting' $(BANK_BAD)/layer.log
	@echo "bank-check-bad: the check failed on every planted fault"
