# Hand-off views

HANDOFF         := build/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_BAD     := build/handoff_bad
HANDOFF_THREADS ?= 2

HANDOFF_BANK   := $(addprefix $(HANDOFF)/pcl_bank/,pcl_bank.gds pcl_bank.lef pcl_bank_ss.lib pcl_bank_tt.lib \
                    pcl_bank_ff.lib pcl_bank.v pcl_bank.spef pcl_bank_func.sdc pcl_bank_scan.sdc)
HANDOFF_TOP    := $(addprefix $(HANDOFF)/ember_pcl/,ember_pcl.gds ember_pcl.lef ember_pcl.v ember_pcl.spef \
                    ember_pcl_func.sdc ember_pcl_scan.sdc)
HANDOFF_SENSOR := $(addprefix $(HANDOFF)/pcl_sensor/,pcl_sensor.lef pcl_sensor_ss.lib pcl_sensor_tt.lib \
                    pcl_sensor_ff.lib pcl_sensor_pkg.sv pcl_sensor.sv)
HANDOFF_VIEWS  := $(HANDOFF_BANK) $(HANDOFF_TOP) $(HANDOFF_SENSOR)

HANDOFF_INPUTS := $(addprefix $(BANK_RESULTS)/6_final.,gds v spef) \
                  $(addprefix $(TOP_RESULTS)/6_final.,gds odb v spef) \
                  $(TOP_BANK_VIEWS)/pcl_bank.lef $(BANK_VIEWS_DIR)/pcl_bank.lef \
                  $(foreach corner,ss tt ff,$(BANK_VIEWS_DIR)/pcl_bank_$(corner).lib)

.PHONY: handoff handoff-inputs handoff-readback handoff-bad

# Views and read-back
# The views are taken from the final databases of both levels and from the
# routed bank's own views, as they stand, so build those first with make
# bank-views top-final. The top's abstract is written from its final
# database. The target runs no flow stage, to avoid touching a stage's
# stamps while the flow runs elsewhere.
handoff: handoff-inputs $(HANDOFF_VIEWS)
	@echo "handoff: one SPEF per level, because ASAP7 has one RC rule set, so one extraction serves SS, TT and FF"
	@$(MAKE) --no-print-directory handoff-readback READBACK_DIR=$(HANDOFF)

handoff-inputs:
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: FAIL $$file not found, make bank-views top-final builds it"; exit 1; }; \
	done

# Copy a view
define handoff_copy
	@mkdir -p $(@D)
	@echo "handoff: $@ from $<"
	@cp $< $@
endef

# Layout, netlist and parasitics of each level
# The top's GDS already holds the four banks, merged by the flow. ASAP7 has
# one RC rule set, so one extraction serves SS, TT and FF: the flow's SPEF is
# the one that sign-off times every corner with, and each level gets one.
$(HANDOFF)/pcl_bank/pcl_bank.%: $(BANK_RESULTS)/6_final.%
	$(handoff_copy)

$(HANDOFF)/ember_pcl/ember_pcl.%: $(TOP_RESULTS)/6_final.%
	$(handoff_copy)

# Constraints by mode
$(HANDOFF)/pcl_bank/%.sdc: constraints/%.sdc
	$(handoff_copy)

$(HANDOFF)/ember_pcl/%.sdc: constraints/%.sdc
	$(handoff_copy)

# Bank abstract and timing models
# The hand-off takes the routed bank's own abstract, its supply pins cut
# into segments. The top was built and its drop analysed with the abstract
# of the bank's tree stage, which must match it apart from the threshold
# implant layers' obstructions: the post-route ECO puts SLVT cells in after
# that abstract was written, so only the routed bank's covers SLVTN and
# SLVTP, and those layers take no part in the top's placement, routing or
# drop analysis. Every other line must be the same.
LEF_WITHOUT_IMPLANTS = awk '/^ *LAYER (S?LVT|RVT)[NP] ;/ { skip = 1; next } \
  /^ *(LAYER|END)/ { skip = 0 } !skip' $(1)
$(HANDOFF)/pcl_bank/pcl_bank.lef: $(BANK_VIEWS_DIR)/pcl_bank.lef $(TOP_BANK_VIEWS)/pcl_bank.lef
	@cmp -s <($(call LEF_WITHOUT_IMPLANTS,$<)) <($(call LEF_WITHOUT_IMPLANTS,$(word 2,$^))) \
	  || { echo "handoff: FAIL the top was built with another bank abstract than $<, beyond its implant layers"; exit 1; }
	$(handoff_copy)

$(HANDOFF)/pcl_bank/%.lib: $(BANK_VIEWS_DIR)/%.lib
	$(handoff_copy)

# Top abstract
# It is written from the final database in a session of its own, which
# writes nothing back. Its supply pins are the top's M9 straps, where the
# chip's bumps land, and the session fails unless the abstract has a pin for
# every port of the database.
TOP_ABSTRACT_LAYER := M9
TOP_ABSTRACT_LOG   := $(HANDOFF_WORK)/ember_pcl_abstract.log
$(HANDOFF)/ember_pcl/ember_pcl.lef: $(TOP_RESULTS)/6_final.odb flow/scripts/top_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff: $@ from $<"
	@set -o pipefail; \
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ ABSTRACT_LAYER=$(TOP_ABSTRACT_LAYER) \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/scripts/top_abstract.tcl 2>&1 \
	  | tee $(TOP_ABSTRACT_LOG) | { grep --line-buffered -E '^(top_abstract: |Error)' || true; } \
	  || { rm -f $@; echo "handoff: FAIL $@ not written, see $(TOP_ABSTRACT_LOG)"; exit 1; }

# The top has an abstract but no timing model in the hand-off. The model
# writer gives the AXI ports no arcs, because their clock is generated
# inside the top, and writes the clk_axi_out arcs from that pin to itself,
# which the reader discards (STA-1212). So the top is timed from its
# netlist, SPEF and constraints.

# Sensor views
$(HANDOFF)/pcl_sensor/%: views/%
	$(handoff_copy)

$(HANDOFF)/pcl_sensor/pcl_sensor_pkg.sv: tb/pcl_sensor_pkg.sv
	$(handoff_copy)

$(HANDOFF)/pcl_sensor/pcl_sensor.sv: tb/models/pcl_sensor.sv
	$(handoff_copy)

# Read-back
# Each view is loaded in the tool that consumes it, and the target fails when
# one does not load: abstracts and timing models in OpenROAD, each netlist
# linked there with its parasitics and each mode's constraints, the layouts
# in KLayout, and the sensor model in Verilator, which builds the bench, and
# Icarus, which runs the four-state and scan simulations. A session that
# stops without naming the view that failed is a fail, and so is a view that
# gives no line.
READBACK_DIR ?= $(HANDOFF)
TOP_BUMPS     := signoff/ember_pcl_bumps.toml
READBACK_LOG  = $(READBACK_DIR)/readback
READBACK      = HANDOFF_DIR=$(READBACK_DIR) \
  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_readback.tcl
READBACK_GDS  = klayout -zz -rd allow_empty='$(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' $(TOP_CONFIG))'
READBACK_VIEWS := $(filter-out pcl_sensor_pkg.sv,$(notdir $(HANDOFF_VIEWS)))
readback_empty :=
readback_space := $(readback_empty) $(readback_empty)

# One session: $(1) name, $(2) command
define readback_session
	@$(2) 2>&1 | tee $(READBACK_LOG)/$(1).log | { grep --line-buffered '^readback: ' || true; } \
	  | tee -a $(READBACK_LOG)/lines; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && ! grep -q '^readback: FAIL' $(READBACK_LOG)/$(1).log; then \
	  echo "readback: FAIL $(1): stopped with status $$status, see $(READBACK_LOG)/$(1).log" \
	    | tee -a $(READBACK_LOG)/lines; \
	fi
endef

handoff-readback:
	@rm -rf $(READBACK_LOG)
	@mkdir -p $(READBACK_LOG)
	@echo "handoff: reading back the views in $(READBACK_DIR)"
	$(call readback_session,abstracts,READBACK_STEP=abstracts READBACK_ABSTRACTS="pcl_bank pcl_sensor ember_pcl" \
	  READBACK_MODELS="pcl_bank pcl_sensor" READBACK_BUMPS="ember_pcl $(TOP_BUMPS)" $(READBACK))
	$(call readback_session,pcl_bank_func,READBACK_STEP=level READBACK_DESIGN=pcl_bank READBACK_BLOCKS= \
	  READBACK_MACROS="fakeram7_64x256 20 fakeram7_256x32 1" READBACK_VIEWS="netlist spef sdc" \
	  READBACK_SDC=$(READBACK_DIR)/pcl_bank/pcl_bank_func.sdc $(READBACK))
	$(call readback_session,pcl_bank_scan,READBACK_STEP=level READBACK_DESIGN=pcl_bank READBACK_BLOCKS= \
	  READBACK_MACROS="fakeram7_64x256 20 fakeram7_256x32 1" READBACK_VIEWS=sdc \
	  READBACK_SDC=$(READBACK_DIR)/pcl_bank/pcl_bank_scan.sdc $(READBACK))
	$(call readback_session,ember_pcl_func,READBACK_STEP=level READBACK_DESIGN=ember_pcl \
	  READBACK_BLOCKS="pcl_bank pcl_sensor" READBACK_MACROS="pcl_bank 4 pcl_sensor 1" READBACK_VIEWS="netlist spef sdc" \
	  READBACK_SDC=$(READBACK_DIR)/ember_pcl/ember_pcl_func.sdc $(READBACK))
	$(call readback_session,ember_pcl_scan,READBACK_STEP=level READBACK_DESIGN=ember_pcl \
	  READBACK_BLOCKS="pcl_bank pcl_sensor" READBACK_MACROS="pcl_bank 4 pcl_sensor 1" READBACK_VIEWS=sdc \
	  READBACK_SDC=$(READBACK_DIR)/ember_pcl/ember_pcl_scan.sdc $(READBACK))
	$(call readback_session,pcl_bank_gds,$(READBACK_GDS) -rd gds=$(READBACK_DIR)/pcl_bank/pcl_bank.gds -rd top=pcl_bank \
	  -rd blocks= -r scripts/handoff_gds.py)
	$(call readback_session,ember_pcl_gds,$(READBACK_GDS) -rd gds=$(READBACK_DIR)/ember_pcl/ember_pcl.gds \
	  -rd top=ember_pcl -rd blocks=pcl_bank:4:$(READBACK_DIR)/pcl_bank/pcl_bank.gds -r scripts/handoff_gds.py)
	@model="$(READBACK_DIR)/pcl_sensor/pcl_sensor_pkg.sv $(READBACK_DIR)/pcl_sensor/pcl_sensor.sv"; \
	log=$(READBACK_LOG)/pcl_sensor_model.log; \
	if ! verilator --lint-only -Wno-fatal --timing --top-module pcl_sensor $$model > $$log.verilator 2>&1; then \
	  echo "readback: FAIL pcl_sensor.sv: Verilator: $$(grep -m 1 -i error $$log.verilator)"; \
	elif ! iverilog -g2012 -s pcl_sensor -o $(READBACK_LOG)/pcl_sensor.vvp $$model > $$log.icarus 2>&1; then \
	  echo "readback: FAIL pcl_sensor.sv: Icarus: $$(grep -m 1 -i -E 'error|assert' $$log.icarus)"; \
	else \
	  echo "readback: PASS pcl_sensor.sv: pcl_sensor with pcl_sensor_pkg.sv compiles in Verilator and Icarus"; \
	fi | tee -a $(READBACK_LOG)/lines
	@passed=0; failed=""; \
	for view in $(READBACK_VIEWS); do \
	  if grep -q "^readback: PASS $$view:" $(READBACK_LOG)/lines && ! grep -q "^readback: FAIL $$view:" $(READBACK_LOG)/lines; \
	  then passed=$$((passed + 1)); else failed="$$failed $$view"; fi; \
	done; \
	if grep -q -v -E '^readback: (PASS|FAIL) ($(subst $(readback_space),|,$(READBACK_VIEWS))):' $(READBACK_LOG)/lines; then \
	  failed="$$failed (a session stopped)"; \
	fi; \
	if [ -z "$$failed" ]; then \
	  echo "handoff: PASS all $(words $(READBACK_VIEWS)) views in $(READBACK_DIR) read back"; \
	else \
	  echo "handoff: FAIL $$passed of $(words $(READBACK_VIEWS)) views read back, failed:$$failed"; exit 1; \
	fi

# Read-back of damaged views
# A copy of the hand-off gets one fault in each kind of view: the sensor's
# abstract without its obstructions, the top's abstract without its supply
# pins, a bank timing model cut short, a bank netlist instance of a cell
# that no library has, one net's parasitics dropped from the top's SPEF,
# a port that the top does not have in its scan constraints, the bank's GDS
# cut short, the banks removed from the top's GDS, and the sensor model
# without its endmodule. Each must fail its own line, views left whole must
# still pass, and the read-back must fail as a whole.
HANDOFF_BAD_FAILS := 'FAIL pcl_sensor\.lef: .* 0 obstructions' 'FAIL ember_pcl\.lef: no POWER pin' \
                     'FAIL pcl_bank_tt\.lib: .*STA-' \
                     'FAIL pcl_bank\.v: not linked' 'FAIL ember_pcl\.spef: ' \
                     'FAIL ember_pcl_scan\.sdc: .*key_parity' 'FAIL pcl_bank\.gds: does not load' \
                     'FAIL ember_pcl\.gds: .*no pcl_bank cell' 'FAIL pcl_sensor\.sv: Verilator' \
                     'handoff: FAIL '
HANDOFF_BAD_PASSES := 'PASS pcl_bank\.lef: ' 'PASS pcl_bank_ss\.lib: ' 'PASS ember_pcl\.v: ' \
                      'PASS ember_pcl_func\.sdc: ' 'PASS pcl_bank_ff\.lib: '

handoff-bad:
	@for view in $(HANDOFF_VIEWS); do \
	  test -f $$view || { echo "handoff-bad: FAIL $$view not found, make handoff builds it"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@cp -r $(HANDOFF)/pcl_bank $(HANDOFF)/ember_pcl $(HANDOFF)/pcl_sensor $(HANDOFF_BAD)/
	@echo "handoff-bad: removing the obstructions from pcl_sensor.lef and cutting pcl_bank_tt.lib short"
	@sed '/^  OBS/,/^  END/d' $(HANDOFF)/pcl_sensor/pcl_sensor.lef > $(HANDOFF_BAD)/pcl_sensor/pcl_sensor.lef
	@head -c 100000 $(HANDOFF)/pcl_bank/pcl_bank_tt.lib > $(HANDOFF_BAD)/pcl_bank/pcl_bank_tt.lib
	@echo "handoff-bad: removing the supply pins from ember_pcl.lef"
	@sed -E '/^  PIN (VDD|VSS)(_SNS)?$$/,/^  END (VDD|VSS)(_SNS)?$$/d' $(HANDOFF)/ember_pcl/ember_pcl.lef \
	  > $(HANDOFF_BAD)/ember_pcl/ember_pcl.lef
	@echo "handoff-bad: giving one instance of pcl_bank.v an unknown cell"
	@sed -E '0,/^ ([A-Za-z0-9]+)_ASAP7_75t_[LR] /s//\1_ASAP7_75t_Q /' $(HANDOFF)/pcl_bank/pcl_bank.v \
	  > $(HANDOFF_BAD)/pcl_bank/pcl_bank.v
	@echo "handoff-bad: dropping the first net of ember_pcl.spef"
	@awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(HANDOFF)/ember_pcl/ember_pcl.spef > $(HANDOFF_BAD)/ember_pcl/ember_pcl.spef
	@echo "handoff-bad: adding a delay on the missing port key_parity to ember_pcl_scan.sdc"
	@echo 'set_input_delay -clock clk_scan 0 [get_ports key_parity]' >> $(HANDOFF_BAD)/ember_pcl/ember_pcl_scan.sdc
	@echo "handoff-bad: cutting pcl_bank.gds short and removing pcl_bank from ember_pcl.gds"
	@head -c 4000000 $(HANDOFF)/pcl_bank/pcl_bank.gds > $(HANDOFF_BAD)/pcl_bank/pcl_bank.gds
	@klayout -zz -rd source=$(HANDOFF)/ember_pcl/ember_pcl.gds -rd target=$(HANDOFF_BAD)/ember_pcl/ember_pcl.gds \
	  -rd cell=pcl_bank -r tests/cases/handoff_drop_cell.py
	@echo "handoff-bad: removing endmodule from pcl_sensor.sv"
	@grep -v '^endmodule' $(HANDOFF)/pcl_sensor/pcl_sensor.sv > $(HANDOFF_BAD)/pcl_sensor/pcl_sensor.sv
	@echo "handoff-bad: the read-back must fail"
	@$(MAKE) --no-print-directory handoff-readback READBACK_DIR=$(HANDOFF_BAD) 2>&1 | tee $(HANDOFF_BAD)/readback.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "handoff-bad: FAIL the read-back passed"; exit 1; fi
	@for line in $(HANDOFF_BAD_FAILS) $(HANDOFF_BAD_PASSES); do \
	  grep -q -E "^(readback: )?$$line" $(HANDOFF_BAD)/readback.log \
	    || { echo "handoff-bad: FAIL no line matched $$line"; exit 1; }; \
	done
	@echo "handoff-bad: PASS, every damaged view failed its own line and the whole views passed"
