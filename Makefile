# lira: synthesis, floorplan and placement, and the checks on them

THREADS ?= 8
BUILD := build
FLOW := $(BUILD)/flow
SUMS := $(FLOW)/sums
SHELL := /bin/bash

.DEFAULT_GOAL := all

include tools/tools.mk

RTL := rtl/lira_pkg.sv $(filter-out rtl/lira_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETUP := flow/settings.tcl flow/libraries.tcl tools/tools.mk
TIMED := flow/timing.tcl constraints/func.sdc
NETLIST := $(FLOW)/synth/lira.synth.v

.PHONY: all synth floorplan global place early check-floorplan equivalence clean FORCE ci ci-function ci-flow model-check picture
.DELETE_ON_ERROR:

all: place

synth: $(NETLIST)
floorplan: $(FLOW)/scan_swap.odb
global: $(FLOW)/global.odb
place: $(FLOW)/detail.odb

# Content sums
# A stage runs again only when the content of its inputs changes. Its sum
# file is rewritten only when the sum differs, and the stage depends on that
# file's date, so a file that is touched but not changed starts nothing.
# Each sum takes in the one before it.
define content_sum
	@mkdir -p $(SUMS)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SUMS)/synth.sum: $(RTL) tools/synth.tcl constraints/func.sdc tools/tools.mk FORCE
	$(content_sum)
$(SUMS)/floorplan.sum: $(NETLIST) flow/floorplan.tcl flow/pins.tcl $(SETUP) FORCE
	$(content_sum)
$(SUMS)/pdn.sum: $(SUMS)/floorplan.sum flow/pdn.tcl $(SETUP) FORCE
	$(content_sum)
$(SUMS)/scan_swap.sum: $(SUMS)/pdn.sum flow/scan_swap.tcl $(SETUP) FORCE
	$(content_sum)
$(SUMS)/global.sum: $(SUMS)/scan_swap.sum flow/place.tcl $(SETUP) $(TIMED) FORCE
	$(content_sum)
$(SUMS)/scan_stitch.sum: $(SUMS)/global.sum flow/scan_stitch.tcl $(SETUP) FORCE
	$(content_sum)
$(SUMS)/detail.sum: $(SUMS)/scan_stitch.sum flow/detail.tcl flow/report.tcl $(SETUP) $(TIMED) FORCE
	$(content_sum)

# Stages
# Each writes its database, a log and a line of run time, and shows the end
# of its log when it fails.
define run_stage
	@mkdir -p $(FLOW)
	@echo "== $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW)/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW)/$(1).time; cat $(FLOW)/$(1).time; \
	else \
		tail -30 $(FLOW)/$(1).log; echo "$(1) failed, see $(FLOW)/$(1).log"; exit 1; \
	fi
endef

$(NETLIST): $(SUMS)/synth.sum
	@mkdir -p $(FLOW)/synth
	$(call run_stage,synth,SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(FLOW)/synth THREADS=$(THREADS) $(SYNTHESIS))
	@grep -h "FLOW-040" $(FLOW)/synth.log || true

$(FLOW)/floorplan.odb: $(SUMS)/floorplan.sum
	$(call run_stage,floorplan,SYNTH_NETLIST=$(NETLIST) FLOW_OUT=$@ $(ROUTER) flow/floorplan.tcl)
	@grep -h "^outline\|^north row\|^checkpoints" $(FLOW)/floorplan.log

$(FLOW)/pdn.odb: $(SUMS)/pdn.sum | $(FLOW)/floorplan.odb
	$(call run_stage,pdn,FLOW_IN=$(FLOW)/floorplan.odb FLOW_OUT=$@ $(ROUTER) flow/pdn.tcl)

$(FLOW)/scan_swap.odb: $(SUMS)/scan_swap.sum | $(FLOW)/pdn.odb
	$(call run_stage,scan_swap,FLOW_IN=$(FLOW)/pdn.odb FLOW_OUT=$@ $(ROUTER) flow/scan_swap.tcl)

$(FLOW)/global.odb: $(SUMS)/global.sum | $(FLOW)/scan_swap.odb
	$(call run_stage,global,FLOW_IN=$(FLOW)/scan_swap.odb FLOW_OUT=$@ $(ROUTER) flow/place.tcl)
	@grep -h "^wns\|^tns" $(FLOW)/global.log

$(FLOW)/scan_stitch.odb: $(SUMS)/scan_stitch.sum | $(FLOW)/global.odb
	$(call run_stage,scan_stitch,FLOW_IN=$(FLOW)/global.odb FLOW_OUT=$@ $(ROUTER) flow/scan_stitch.tcl)
	@grep -h "^scan stitch" $(FLOW)/scan_stitch.log

$(FLOW)/detail.odb: $(SUMS)/detail.sum | $(FLOW)/scan_stitch.odb
	$(call run_stage,detail,FLOW_IN=$(FLOW)/scan_stitch.odb FLOW_OUT=$@ $(ROUTER) flow/detail.tcl)
	@grep -h "^figure" $(FLOW)/detail.log

# Checks

SIGNOFF_CORES ?= 6

early: $(FLOW)/detail.odb
	signoff run signoff/lira.toml -j $(SIGNOFF_CORES) --early $(FLOW)/detail.def --out $(BUILD)/signoff/early

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --def $(FLOW)/detail.def \
	--floorplan-def $(FLOW)/floorplan.def --settings flow/settings.tcl --platform $(PLATFORM_DIR)

check-floorplan: $(FLOW)/detail.odb
	$(FLOORPLAN_CHECK)
	@for edits in tests/cases/floorplan_bad/*.edits; do \
		expected=$$(head -1 $$edits | sed 's/^# fails: //'); \
		if $(FLOORPLAN_CHECK) --edits $$edits > $(FLOW)/bad.log 2>&1; then \
			echo "FAIL $$edits: the check passed a broken floorplan"; exit 1; \
		elif grep -q "^FAIL $$expected" $(FLOW)/bad.log; then \
			echo "PASS $$edits fails on $$expected"; \
		else \
			cat $(FLOW)/bad.log; echo "FAIL $$edits: no FAIL on $$expected"; exit 1; \
		fi; \
	done

EQ_STAGE ?= global
equivalence: $(FLOW)/$(EQ_STAGE).odb
	$(EQUIVALENCE_JOB) --stage $(EQ_STAGE) --build $(FLOW) --platform $(PLATFORM_DIR) \
		--threads $(THREADS) --reference "$(REFERENCE)" --rtl "$(RTL)" --run "$(EQUIVALENCE)"

# picture of the placed layout for the README
picture: $(FLOW)/detail.odb
	PICTURE_DEF=$(FLOW)/detail.def PICTURE_PNG=$(FLOW)/picture.png $(VIEWER) flow/picture.tcl
	convert $(FLOW)/picture.png -resize 720x -colors 64 doc/layout_placed.png

# Continuous integration
# The function checks and the layout checks run side by side.

model-check:
	python3 model/test_model.py
	python3 model/workload.py --out $(BUILD)/cases > $(BUILD)/cases.log
	diff -r -q -x floorplan_bad tests/cases $(BUILD)/cases

ci-function: model-check
	signoff run signoff/lira.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci

ci-flow: place
	$(MAKE) equivalence EQ_STAGE=detail
	$(MAKE) check-floorplan
	$(MAKE) early

ci:
	@mkdir -p $(BUILD)
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow

clean:
	rm -rf $(FLOW) $(BUILD)/signoff/early

FORCE:
