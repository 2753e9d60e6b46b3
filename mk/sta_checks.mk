# Flat timing and target checks

# Both checks read the routed design by default. To try them on the placed
# databases, write netlists with flat-placed-netlists and run flat-timing with
# FLAT_TOP_NETLIST and FLAT_BANK_NETLIST set to them, FLAT_PARASITICS=none
# and FLAT_CLOCKS=ideal. Such a run always ends in FAIL.

CHECKS_WORK := build/checks_sta
FLAT_WORK   ?= $(CHECKS_WORK)/flat

# Flat timing inputs
FLAT_TOP_NETLIST     ?= build/signoff/ember_pcl/layout/final.v
FLAT_BANK_NETLIST    ?= build/signoff/pcl_bank/layout/final.v
FLAT_TOP_PARASITICS  ?= build/signoff/ember_pcl/parasitics
FLAT_BANK_PARASITICS ?= build/signoff/pcl_bank/parasitics
FLAT_PARASITICS      ?= spef
FLAT_CLOCKS          ?= propagated
FLAT_THREADS         ?= 1

FLAT_STA = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARASITICS=$(FLAT_PARASITICS) \
  sta -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl

# One session: $(1) mode, $(2) corner, $(3) added SDC or none, $(4) bank
# netlist, $(5) sensor view, $(6) folder for path reports, $(7) clocks
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_EXTRA_SDC=$(3) FLAT_REPORTS=$(6) \
  FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(2).spef FLAT_BANK_SPEF=$(FLAT_BANK_PARASITICS)/$(2).spef \
  FLAT_BANK_NETLIST=$(4) FLAT_SENSOR_LIB=$(5) FLAT_CLOCKS=$(7) $(FLAT_STA)

.PHONY: flat-timing flat-timing-bad flat-placed-netlists targets-check targets-check-bad

# Five sessions: func at SS, TT and FF side by side, then scan_shift at SS and FF
flat-timing:
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	for mode in func scan_shift; do \
	  corners="SS FF"; \
	  if [ $$mode = func ]; then corners="SS TT FF"; fi; \
	  pids=""; \
	  for corner in $$corners; do \
	    log=$(FLAT_WORK)/$$mode.$$corner.log; \
	    sensor=views/pcl_sensor_$$(echo $$corner | tr A-Z a-z).lib; \
	    ( $(call flat_session,$$mode,$$corner,none,$(FLAT_BANK_NETLIST),$$sensor,$(FLAT_WORK),$(FLAT_CLOCKS)) 2>&1 \
	      | tee $$log | sed -u "s/^/[$$mode $$corner] /"; exit $${PIPESTATUS[0]} ) & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat-timing: every mode and corner passed"; \
	else echo "flat-timing: a session failed, logs in $(FLAT_WORK)"; fi; \
	exit $$status

# Each bad input must fail its own item: a clock tightened by uncertainty,
# a sensor view whose setup exceeds the sensor clock's period, a source
# latency beyond the insertion limit, the top's netlist given for the bank,
# which leaves the banks unlinked, and ideal clocks, which leave the banks'
# clock arrivals unmeasured.
FLAT_BAD ?= $(CHECKS_WORK)/flat_bad

flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	sed -f tests/cases/flat_sensor_setup.sed views/pcl_sensor_ss.lib > $(FLAT_BAD)/pcl_sensor_ss.lib
	@status=0; \
	run() { \
	  name=$$1; expected=$$2; clocks=$${6:-$(FLAT_CLOCKS)}; log=$(FLAT_BAD)/$$name.log; \
	  echo "flat-timing-bad: $$name"; \
	  if ( $(call flat_session,func,SS,$$3,$$4,$$5,$(FLAT_BAD)/$$name,$$clocks) ) > $$log 2>&1; then \
	    echo "flat-timing-bad: $$name passed, but it must fail"; status=1; \
	  elif grep "^FAIL $$expected" $$log; then \
	    echo "flat-timing-bad: $$name failed as expected"; \
	  else \
	    echo "flat-timing-bad: $$name did not fail on $$expected"; tail -n 5 $$log; status=1; \
	  fi; \
	}; \
	good=views/pcl_sensor_ss.lib; \
	run tight_clock setup tests/cases/flat_tight_clock.sdc $(FLAT_BANK_NETLIST) $$good; \
	run late_clock clock_insertion tests/cases/flat_late_clock.sdc $(FLAT_BANK_NETLIST) $$good; \
	run sensor_setup sensor_setup none $(FLAT_BANK_NETLIST) $(FLAT_BAD)/pcl_sensor_ss.lib; \
	run unlinked_bank link none $(FLAT_TOP_NETLIST) $$good; \
	run ideal_clocks clock_arrival none $(FLAT_BANK_NETLIST) $$good ideal; \
	if [ $$status -eq 0 ]; then echo "flat-timing-bad: the check failed on every bad input"; fi; \
	exit $$status

# Netlists of the placed databases, for trial runs
FLAT_PLACED_TOP_DB  ?= build/ember_pcl/results/asap7/ember_pcl/base/3_place.odb
FLAT_PLACED_BANK_DB ?= build/pcl_bank/results/asap7/pcl_bank/base/3_place.odb

flat-placed-netlists:
	@mkdir -p $(CHECKS_WORK)/placed
	NETLIST_DB=$(FLAT_PLACED_TOP_DB) NETLIST=$(CHECKS_WORK)/placed/ember_pcl.v \
	  openroad -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_netlist.tcl
	NETLIST_DB=$(FLAT_PLACED_BANK_DB) NETLIST=$(CHECKS_WORK)/placed/pcl_bank.v \
	  openroad -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_netlist.tcl

# Target check inputs
TARGETS_BANK_DB     ?= build/pcl_bank/results/asap7/pcl_bank/base/6_final.odb
TARGETS_BANK_GRT_DB ?= build/pcl_bank/results/asap7/pcl_bank/base/5_1_grt.odb
TARGETS_TOP_DB      ?= build/ember_pcl/results/asap7/ember_pcl/base/6_final.odb
TARGETS_THREADS     ?= 3

TARGETS_CHECK = openroad -no_init -no_splash -exit -threads $(TARGETS_THREADS) scripts/check_targets.tcl

targets-check:
	@mkdir -p $(CHECKS_WORK)
	TARGETS_BANK_DB=$(TARGETS_BANK_DB) TARGETS_BANK_GRT_DB=$(TARGETS_BANK_GRT_DB) \
	  TARGETS_TOP_DB=$(TARGETS_TOP_DB) $(TARGETS_CHECK)

# The edit script cuts the bank outline short, moves a north bank away from
# its south twin, swaps bank cells to SLVT, puts a cell in the sensor's halo
# and crowds column c3 with M6 guides. Each of those items must fail.
TARGETS_BAD := $(CHECKS_WORK)/targets_bad

targets-check-bad:
	@mkdir -p $(TARGETS_BAD)
	TARGETS_BANK_DB=$(TARGETS_BANK_DB) TARGETS_BANK_GRT_DB=$(TARGETS_BANK_GRT_DB) \
	  TARGETS_TOP_DB=$(TARGETS_TOP_DB) TARGETS_BAD=$(TARGETS_BAD) \
	  openroad -no_init -no_splash -exit -threads $(TARGETS_THREADS) tests/cases/targets_bad_layout.tcl
	TARGETS_BANK_DB=$(TARGETS_BAD)/bank.odb TARGETS_BANK_GRT_DB=$(TARGETS_BAD)/bank_grt.odb \
	  TARGETS_TOP_DB=$(TARGETS_BAD)/top.odb $(TARGETS_CHECK) > $(TARGETS_BAD)/check.log 2>&1; test $$? -eq 1
	grep '^FAIL outline' $(TARGETS_BAD)/check.log
	grep '^FAIL channel: u_bank_sw to u_bank_nw' $(TARGETS_BAD)/check.log
	grep '^FAIL slvt_share' $(TARGETS_BAD)/check.log
	grep '^FAIL sensor_halo' $(TARGETS_BAD)/check.log
	grep '^FAIL m6_columns' $(TARGETS_BAD)/check.log
	@echo "targets-check-bad: the check failed on every planted fault"
