# Scan shift and reset simulations

BANK_NETLIST ?= build/signoff/pcl_bank/layout/final.v
TOP_NETLIST ?= build/signoff/ember_pcl/layout/final.v

SIM_BUILD := build/checks_sim
SIM_CELLS := $(SIM_BUILD)/cells/asap7_cells.v
SIM_SRAMS := tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv
SIM_SENSOR := tb/pcl_sensor_pkg.sv tb/models/pcl_sensor.sv

.PHONY: scan-shift-bank scan-shift-top scan-shift-bad xcheck-rtl xcheck-gates xcheck-bad

# Cell models
# Every logic cell of the kit is written from its Liberty function, except
# those that tb/models already holds. Physical cells become empty modules.
SIM_LIBERTY := $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_TT_nldm_* $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*))
SIM_LEF := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)
SIM_OWN_CELLS := $(wildcard tb/models/*_ASAP7_75t_*.sv)

$(SIM_CELLS): $(SIM_OWN_CELLS)
	@mkdir -p $(@D)
	@echo "sim_checks: writing cell models from $(words $(SIM_LIBERTY)) Liberty files"
	@test $(words $(SIM_LIBERTY)) -eq 15 || { echo "sim_checks: FAIL the ASAP7 Liberty files are not all found"; exit 1; }
	@yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(SIM_LIBERTY),read_liberty -ignore_miss_func $(lib);) \
	  delete $(basename $(notdir $(SIM_OWN_CELLS))); delete =A:blackbox; write_verilog -noattr $@.logic"
	@sed -n 's/^MACRO \(\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*\)\s*$$/module \1;\nendmodule/p' $(SIM_LEF) > $@.physical
	@cat $@.logic $@.physical > $@
	@rm -f $@.logic $@.physical

SIM_CELL_MODELS = $(SIM_CELLS) $(SIM_OWN_CELLS) $(SIM_SRAMS)

# Scan shift
scan-shift-bank: $(SIM_CELLS)
	@echo "scan-shift-bank: $(BANK_NETLIST)"
	@tb/scan/scan_shift.sh $(SIM_BUILD)/scan_bank pcl_bank 4 tb/scan/scan_bank_harness.sv \
	  "$(SIM_CELL_MODELS)" $(BANK_NETLIST) \
	  && echo "scan-shift-bank: PASS" || { echo "scan-shift-bank: FAIL"; exit 1; }

# The top is simulated flat, with the bank netlist behind all four instances.
scan-shift-top: $(SIM_CELLS)
	@echo "scan-shift-top: $(TOP_NETLIST) with $(BANK_NETLIST)"
	@tb/scan/scan_shift.sh $(SIM_BUILD)/scan_top ember_pcl 20 tb/scan/scan_top_harness.sv \
	  "$(SIM_CELL_MODELS) $(SIM_SENSOR)" $(TOP_NETLIST) $(BANK_NETLIST) \
	  && echo "scan-shift-top: PASS" || { echo "scan-shift-top: FAIL"; exit 1; }

# Runs that must fail
# $(1) run name, $(2) command, $(3) pattern that the failing run must print
define expect_failure
	@echo "$@: $(1) must fail"
	@$(2) 2>&1 | tee $(SIM_BUILD)/$(1).log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "$@: FAIL $(1) passed"; exit 1; fi; \
	if ! grep -q -E '$(3)' $(SIM_BUILD)/$(1).log; then echo "$@: FAIL $(1) did not report: $(3)"; exit 1; fi; \
	echo "$@: $(1) failed as expected"
endef

# A mid-chain flop of bank chain 1 loses its scan enable, which only the
# simulation can see, and then its scan input, which the tracer must report.
SCAN_BAD := $(SIM_BUILD)/scan_bad

scan-shift-bad: $(SIM_CELLS)
	@test -f $(BANK_NETLIST) || { echo "scan-shift-bad: FAIL netlist $(BANK_NETLIST) not found"; exit 1; }
	@mkdir -p $(SCAN_BAD)
	@python3 scripts/scan_chains.py --netlist $(BANK_NETLIST) --top pcl_bank --chains 4 \
	  --out $(SCAN_BAD)/chains.txt --order $(SCAN_BAD)/order.txt > $(SCAN_BAD)/trace.log \
	  || { cat $(SCAN_BAD)/trace.log; echo "scan-shift-bad: FAIL the good netlist could not be traced"; exit 1; }
	@python3 tests/cases/scan_break.py --netlist $(BANK_NETLIST) --order $(SCAN_BAD)/order.txt \
	  --chain 1 --fault enable --out $(SCAN_BAD)/no_enable.v || { echo "scan-shift-bad: FAIL"; exit 1; }
	$(call expect_failure,scan_bad/no_enable,tb/scan/scan_shift.sh $(SCAN_BAD)/no_enable pcl_bank 4 \
	  tb/scan/scan_bank_harness.sv "$(SIM_CELL_MODELS)" $(SCAN_BAD)/no_enable.v,^scan_shift: chain 1[^0-9].* mismatch)
	@python3 tests/cases/scan_break.py --netlist $(BANK_NETLIST) --order $(SCAN_BAD)/order.txt \
	  --chain 1 --fault cut --out $(SCAN_BAD)/cut.v || { echo "scan-shift-bad: FAIL"; exit 1; }
	$(call expect_failure,scan_bad/cut,tb/scan/scan_shift.sh $(SCAN_BAD)/cut pcl_bank 4 \
	  tb/scan/scan_bank_harness.sv "$(SIM_CELL_MODELS)" $(SCAN_BAD)/cut.v,^scan_chains: FAIL pcl_bank chain 1: cut)
	@echo "scan-shift-bad: PASS, both broken chains were caught"

# Four-state reset simulation
# Icarus keeps X and Z, so a register that no reset reaches shows at the
# ports. tb/pcl_sensor_pkg.sv must be compiled ahead of the sensor model.
XCHECK_RTL := $(filter-out rtl/pcl_sensor.sv,$(wildcard rtl/*.sv))
XCHECK_MODELS := tb/pcl_sensor_pkg.sv $(wildcard tb/models/*.sv)
XCHECK_NO_RESET := tests/cases/xcheck_no_core_reset.args

xcheck-rtl:
	@tb/xcheck/xcheck.sh $(SIM_BUILD)/xcheck_rtl "" $(XCHECK_MODELS) $(XCHECK_RTL) \
	  && echo "xcheck-rtl: PASS" || { echo "xcheck-rtl: FAIL"; exit 1; }

xcheck-gates: $(SIM_CELLS)
	@echo "xcheck-gates: $(TOP_NETLIST) with $(BANK_NETLIST)"
	@tb/xcheck/xcheck.sh $(SIM_BUILD)/xcheck_gates "" $(SIM_CELLS) $(XCHECK_MODELS) $(TOP_NETLIST) $(BANK_NETLIST) \
	  && echo "xcheck-gates: PASS" || { echo "xcheck-gates: FAIL"; exit 1; }

# The core reset is never asserted, so the clock divider and the AXI domain
# keep their power-up X.
xcheck-bad:
	@test -f $(XCHECK_NO_RESET) || { echo "xcheck-bad: FAIL $(XCHECK_NO_RESET) not found"; exit 1; }
	$(call expect_failure,xcheck_bad,tb/xcheck/xcheck.sh $(SIM_BUILD)/xcheck_bad "$$(cat $(XCHECK_NO_RESET))" \
	  $(XCHECK_MODELS) $(XCHECK_RTL),^XCHECK FAIL: [0-9]+ outputs unknown after reset)
	@echo "xcheck-bad: PASS, the run without a core reset was caught"

# Top at 192 rules
# The sign-off command's bench runs the top at its default of 256 rules, so
# a bench of its own builds the top at 192 and checks that rules 192 to 255
# of every bank never match.
RULES_192 := $(SIM_BUILD)/rules_192

.PHONY: rules-192
rules-192:
	@mkdir -p $(RULES_192)
	@echo "rules-192: compiling the top at 192 rules with Icarus"
	@iverilog -g2012 -s rules_192_tb -o $(RULES_192)/run.vvp $(XCHECK_MODELS) $(XCHECK_RTL) tb/rules_192_tb.sv \
	  > $(RULES_192)/build.log 2>&1 || { cat $(RULES_192)/build.log; echo "rules-192: FAIL the bench did not compile"; exit 1; }
	@vvp -n $(RULES_192)/run.vvp 2>&1 | tee $(RULES_192)/run.log; \
	if [ $${PIPESTATUS[0]} -ne 0 ] || ! grep -q '^BENCH PASS' $(RULES_192)/run.log; then echo "rules-192: FAIL"; exit 1; fi
	@echo "rules-192: PASS"

# Write data hold at the SRAMs
# The bank's constraints take no hold check at the SRAMs' data pins, because
# the write data never changes at the edge of a write; the SRAM models check
# that in every simulation. Two writes on back-to-back cycles, against the
# spine's rule, must stop the run with the models' message.
WRITE_HOLD_BAD := $(SIM_BUILD)/write_hold_bad
WRITE_HOLD_RTL := tb/models/ICGx1_ASAP7_75t_R.sv rtl/pcl_clk_gate.sv rtl/pcl_stride_table.sv \
                  rtl/pcl_action_table.sv rtl/pcl_prio_enc.sv rtl/pcl_cascade_and.sv rtl/pcl_bank.sv

.PHONY: write-hold-bad
write-hold-bad:
	@mkdir -p $(WRITE_HOLD_BAD)
	@iverilog -g2012 -s write_hold_bad_tb -o $(WRITE_HOLD_BAD)/run.vvp $(SIM_SRAMS) $(WRITE_HOLD_RTL) \
	  tests/cases/write_hold_bad_tb.sv || { echo "write-hold-bad: FAIL the bench did not compile"; exit 1; }
	$(call expect_failure,write_hold_bad/run,vvp -n $(WRITE_HOLD_BAD)/run.vvp,wd_in changed at the clock edge of a write)
	@echo "write-hold-bad: PASS, the back-to-back writes were caught"
