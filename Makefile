# Ember-PCL build

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at the OpenROAD flow scripts)
endif

SHELL := /bin/bash

NUM_CORES ?= 4

# Yosys's ABC hangs with a long TMPDIR.
export TMPDIR := /tmp

.PHONY: FORCE
FORCE:

# Stage runner
# A stage runs again only when the content of one of its inputs or the
# stage before it has changed. Each stage keeps the hash of its inputs in
# STAMPS/STAGE.hash, rewritten only when the hash changes, and marks its
# completion in STAMPS/STAGE.done. A stage that reads another level's
# results takes that level's stage as an order-only prerequisite of its
# hash, so that the results are built before they are hashed and a rebuild
# that leaves them as they were runs nothing.
#   $(1) stamp folder, $(2) stage, $(3) commands, $(4) stage before,
#   $(5) input files, $(6) command that prints the stage's settings
define flow_stage
$(1)/$(2).hash: FORCE
	@mkdir -p $(1)
	@new=$(1)/$(2).hash.new.$$$$$$$$; \
	{ sha256sum $(5) /dev/null; $(6); } > $$$$new && \
	{ cmp -s $$$$new $(1)/$(2).hash || mv $$$$new $(1)/$(2).hash; } && \
	rm -f $$$$new

$(1)/$(2).done: $(1)/$(2).hash $(if $(4),$(1)/$(4).done)
	@echo "flow: $(2)"
	$(3)
	@touch $(1)/$(2).done
endef

include flow/pcl_bank/pcl_bank.mk
include flow/ember_pcl/ember_pcl.mk
include mk/sim_checks.mk
include mk/sta_checks.mk
include mk/handoff.mk

# Sign-off runs
# Each run gets its own folder, because a run empties the folder it writes.
SIGNOFF_CORES ?= 6
SIGNOFF = signoff run -j $(SIGNOFF_CORES)

.PHONY: model-test function-bank function-top bank-early top-early ci ci-function ci-flow ci-top

model-test:
	python3 -m pytest -q tests/test_model.py

function-bank:
	$(SIGNOFF) signoff/pcl_bank.toml --only lock,design,bench,mutants,coverage --out build/signoff/function_pcl_bank

function-top:
	$(SIGNOFF) signoff/ember_pcl.toml --only lock,design,bench,mutants,coverage --out build/signoff/function_ember_pcl

bank-early: $(BANK_STAMPS)/place_detail.done
	$(SIGNOFF) signoff/pcl_bank.toml --early $(BANK_PLACED) --out build/signoff/early_pcl_bank

top-early: $(TOP_STAMPS)/synth.done
	$(SIGNOFF) signoff/ember_pcl.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_ember_pcl

# Full sign-off
# Both levels are built to GDS and signed off, the bank first, because the
# top's levels check reads the bank's run. The project's own checks follow.
# Every step runs whatever failed before it, and the target fails at the end
# if any step did. Two pairs of steps run side by side, each in a make of its
# own that builds stages the other only hashes: the bank's routing with the
# top's synthesis, placement and clock tree (which take the bank's tree
# stage), then the bank's sign-off run with the rest of the top.
OWN_CHECKS := scan-shift-bank scan-shift-top scan-shift-bad xcheck-rtl xcheck-bad rules-192 write-hold-bad top-scan-hold-bad \
              flat-timing flat-timing-bad targets-check targets-check-bad

.PHONY: signoff signoff-bank signoff-top own-checks
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS ?=

signoff-bank: bank-final
	$(SIGNOFF) signoff/pcl_bank.toml --out build/signoff/pcl_bank $(SIGNOFF_FLAGS)

signoff-top: top-final bank-views
	$(SIGNOFF) signoff/ember_pcl.toml --out build/signoff/ember_pcl $(SIGNOFF_FLAGS)

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory bank-cts || { echo "signoff: bank-cts failed"; status=1; }; \
	( $(MAKE) --no-print-directory bank-views || { echo "signoff: bank-views failed"; exit 1; } ) & bank_job=$$!; \
	$(MAKE) --no-print-directory top-cts || { echo "signoff: top-cts failed"; status=1; }; \
	wait $$bank_job || status=1; \
	( $(MAKE) --no-print-directory signoff-bank || { echo "signoff: signoff-bank failed"; exit 1; } ) & bank_job=$$!; \
	$(MAKE) --no-print-directory top-final || { echo "signoff: top-final failed"; status=1; }; \
	wait $$bank_job || status=1; \
	for step in signoff-top own-checks; do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every step passed"; else echo "signoff: a step failed"; fi; \
	exit $$status

# Continuous integration
# The function checks and the flow use separate cores, so they run side by
# side. Each runs in a make of its own without -j, because a stage of the
# flow hands several steps to one make of the flow scripts, which must run
# them in order.
ci-function: model-test xcheck-rtl xcheck-bad rules-192 write-hold-bad function-bank function-top

ci-flow: bank-place bank-check bank-check-bad bank-early ci-top

# The top's early check takes the placed bank's views, so that CI needs no
# routed bank.
ci-top: bank-place
	$(MAKE) --no-print-directory top-synth top-early TOP_BANK_DB=$(BANK_PLACED) TOP_BANK_TREE=0 \
	  TOP_BANK_STAGE=$(BANK_STAMPS)/place_detail.done

ci:
	@status=0; \
	( $(MAKE) --no-print-directory -k ci-function 2>&1 | sed -u 's/^/[function] /'; exit $${PIPESTATUS[0]} ) & function_job=$$!; \
	( $(MAKE) --no-print-directory -k ci-flow 2>&1 | sed -u 's/^/[flow] /'; exit $${PIPESTATUS[0]} ) & flow_job=$$!; \
	wait $$function_job || status=1; \
	wait $$flow_job || status=1; \
	if [ $$status -eq 0 ]; then echo "ci: every check passed"; else echo "ci: a check failed"; fi; \
	exit $$status
