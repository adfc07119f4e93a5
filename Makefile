# lira: synthesis, floorplan and placement, and the checks on them

THREADS ?= 8
BUILD := build
FLOW := $(BUILD)/flow
SUMS := $(FLOW)/sums
FINAL := $(FLOW)/final
SHELL := /bin/bash

.DEFAULT_GOAL := all

include tools/tools.mk

RTL := rtl/lira_pkg.sv $(filter-out rtl/lira_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETUP := flow/settings.tcl flow/libraries.tcl tools/tools.mk
TIMED := flow/timing.tcl constraints/func.sdc
NETLIST := $(FLOW)/synth/lira.synth.v

.PHONY: all synth floorplan global place cts route clock-eco final views signoff clock-arrival check-targets check-views scan-shift reset-x-rtl reset-x early check-floorplan floorplan-bad equivalence clean FORCE ci ci-function ci-flow model-check picture unit-picture pictures worst-paths congestion-map ir-picture
.DELETE_ON_ERROR:

all: place

synth: $(NETLIST)
floorplan: $(FLOW)/scan_swap.odb
global: $(FLOW)/global.odb
place: $(FLOW)/detail.odb
cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb
clock-eco: $(FLOW)/eco.odb
final: $(FLOW)/final/lira.odb

# Content sums
# A stage runs again only when the content of its inputs changes. Its sum
# file is rewritten only when the sum differs, and the stage depends on that
# file's date, so a file that is touched but not changed starts nothing.
# Each sum takes in the one before it.
define content_sum
	@mkdir -p $(dir $@)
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
$(SUMS)/cts.sum: $(SUMS)/detail.sum flow/cts.tcl flow/sram_clocks.tcl flow/report.tcl $(SETUP) $(TIMED) FORCE
	$(content_sum)
$(SUMS)/route.sum: $(SUMS)/cts.sum flow/route.tcl flow/channel_straps.tcl flow/report.tcl $(SETUP) $(TIMED) FORCE
	$(content_sum)
$(SUMS)/eco.sum: $(SUMS)/route.sum flow/eco.tcl flow/sram_clocks.tcl $(SETUP) $(TIMED) FORCE
	$(content_sum)
$(SUMS)/final.sum: $(SUMS)/eco.sum flow/final.tcl flow/report.tcl scripts/def_to_gds.py $(SETUP) $(TIMED) FORCE
	$(content_sum)

# Stages
# Each writes its database, a log and a line of run time, and shows the end
# of its log when it fails. The log goes to the third argument's folder, or
# else beside the release's stages unless a check on another level's
# database names its own folder.
STAGE_LOGS ?= $(FLOW)
define run_stage
	@mkdir -p $(or $(3),$(STAGE_LOGS))
	@echo "== $(1)"
	@start=$$(date +%s); \
	if $(2) > $(or $(3),$(STAGE_LOGS))/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" > $(or $(3),$(STAGE_LOGS))/$(1).time; cat $(or $(3),$(STAGE_LOGS))/$(1).time; \
	else \
		tail -30 $(or $(3),$(STAGE_LOGS))/$(1).log; echo "$(1) failed, see $(or $(3),$(STAGE_LOGS))/$(1).log"; exit 1; \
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

$(FLOW)/cts.odb: $(SUMS)/cts.sum | $(FLOW)/detail.odb
	$(call run_stage,cts,FLOW_IN=$(FLOW)/detail.odb FLOW_OUT=$@ TREE_OPTIONS="$(TREE_OPTIONS)" $(ROUTER) flow/cts.tcl)
	@grep -h "^figure\|^sram\|^corner\|^worst" $(FLOW)/cts.log

$(FLOW)/route.odb: $(SUMS)/route.sum | $(FLOW)/cts.odb
	$(call run_stage,route,FLOW_IN=$(FLOW)/cts.odb FLOW_OUT=$@ $(ROUTER) flow/route.tcl)
	@grep -h "^channel\|^figure\|corner\|^worst" $(FLOW)/route.log

# ECO on the routed database
$(FLOW)/eco.odb: $(SUMS)/eco.sum | $(FLOW)/route.odb
	$(call run_stage,eco,FLOW_IN=$(FLOW)/route.odb FLOW_OUT=$@ $(ROUTER) flow/eco.tcl)
	@grep -h "^eco\|^worst" $(FLOW)/eco.log

# final views and the GDS, merged from the DEF and the kit's cell layouts
# The rule names the release's own folder, so that a check run on another
# level's database (FINAL=...) never rebuilds that database from this one.
$(FLOW)/final/lira.odb: $(SUMS)/final.sum | $(FLOW)/eco.odb
	@mkdir -p $(FINAL)
	$(call run_stage,final,FLOW_IN=$(FLOW)/eco.odb FLOW_OUT=$@ $(ROUTER) flow/final.tcl)
	@grep -h "^figure\|corner\|^worst" $(FLOW)/final.log
	$(call run_stage,gds,$(PYTHON) scripts/def_to_gds.py --def $(FINAL)/lira.def --platform $(PLATFORM_DIR) \
		$(foreach master,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,--lef $(PLATFORM_DIR)/lef/$(master).lef) \
		--out $(FINAL)/lira.gds)

# Functional ECO
# The patches change copies of rtl/ and tb/ in ECO. The copy is synthesized
# like the release, the cones that changed are copied into the release's
# routed database, and the stages below place and route only what changed.
# ECO_CASES names the case folders that the bench patch adds under
# tests/cases, and ECO_PLUSARGS what the patched bench needs added to the run
# ECO_RUN, for the copy's design.json.
ECO := $(BUILD)/eco1
ECO_SUMS := $(ECO)/sums
ECO_FINAL := $(ECO)/final
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
ECO_CASES ?= narrow
ECO_RUN ?= +test=noise
ECO_PLUSARGS ?= +narrow=$(ECO)/tests/cases/narrow
ECO_PREFIX := eco1_
ECO_NETLIST := $(ECO)/synth/lira.synth.v
ECO_RTL = $(ECO)/rtl/lira_pkg.sv $(filter-out $(ECO)/rtl/lira_pkg.sv,$(sort $(wildcard $(ECO)/rtl/*.sv)))
ECO_LEFS := $(foreach tag,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(foreach master,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(master).lef)

.PHONY: eco eco-sources eco-synth eco-equivalence eco-scan-shift eco-frozen-except eco-checks ci-eco ci-eco-function ci-eco-early

eco: eco-sources $(ECO_FINAL)/lira.gds eco-equivalence eco-scan-shift eco-frozen-except
	@cat $(ECO)/figures.txt
	@cat $(ECO)/*.time

# The sign-off configuration lists the swept gates and the new flops as the
# frozen comparison's exceptions. The list is written by
# scripts/frozen_except.py and must equal what the logic step did; the
# broken copies in tests/cases/frozen_except_bad run first.
ECO_CONFIG := signoff/lira_eco1.toml
FROZEN_EXCEPT = python3 scripts/frozen_except.py --cones $(ECO)/cones.txt --swept $(ECO)/logic.swept.txt

eco-frozen-except: $(ECO)/logic.odb
	@for edits in tests/cases/frozen_except_bad/*.sed; do \
		expected=$$(head -1 $$edits | sed 's/^# fails: //'); \
		sed -f $$edits $(ECO_CONFIG) > $(ECO)/bad_config.toml; \
		if $(FROZEN_EXCEPT) --check $(ECO)/bad_config.toml > $(ECO)/bad_config.log 2>&1; then \
			echo "FAIL $$edits: the check passed a broken list"; exit 1; \
		elif grep -q "^FAIL $$expected" $(ECO)/bad_config.log; then \
			echo "PASS $$edits fails on $$expected"; \
		else \
			cat $(ECO)/bad_config.log; echo "FAIL $$edits: no FAIL on $$expected"; exit 1; \
		fi; \
	done
	$(FROZEN_EXCEPT) --check $(ECO_CONFIG)

eco-sources: $(ECO)/design.json
eco-synth: $(ECO_NETLIST)

$(ECO_RTL_PATCH) $(ECO_TB_PATCH):
	@echo "eco: $@ is missing"; exit 1

$(ECO_SUMS)/sources.sum: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(RTL) $(wildcard tb/*) tests/cases/README.rst design.json \
		scripts/eco_design.py FORCE
	@mkdir -p $(dir $@)
	@{ cat $(filter-out FORCE,$^); echo "$(ECO_CASES)"; echo "$(ECO_RUN) $(ECO_PLUSARGS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The RTL patch may touch rtl/ alone, the bench patch tb/ and tests/cases/,
# and either must apply without fuzz.
$(ECO)/design.json: $(ECO_SUMS)/sources.sum
	rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/tests
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	mkdir -p $(ECO)/tests/cases
	cp tests/cases/README.rst $(ECO)/tests/cases/
	@if grep -h "^+++ " $(ECO_RTL_PATCH) | grep -v "^+++ b/rtl/"; then echo "eco: $(ECO_RTL_PATCH) reaches outside rtl/"; exit 1; fi
	@if grep -h "^+++ " $(ECO_TB_PATCH) | grep -v "^+++ b/tb/\|^+++ b/tests/cases/"; then echo "eco: $(ECO_TB_PATCH) reaches outside tb/ and tests/cases/"; exit 1; fi
	patch -d $(ECO) -p1 --batch --fuzz=0 --no-backup-if-mismatch -r - < $(ECO_RTL_PATCH)
	patch -d $(ECO) -p1 --batch --fuzz=0 --no-backup-if-mismatch -r - < $(ECO_TB_PATCH)
	$(PYTHON) scripts/eco_design.py --design design.json --copy $(ECO) --cases "$(ECO_CASES)" \
		--extend "$(ECO_RUN)" "$(ECO_PLUSARGS)" --out $@

# Synthesis follows the RTL and its patch alone, so a change of the bench
# patch starts no new synthesis.
$(ECO_SUMS)/synth.sum: $(ECO_RTL_PATCH) $(RTL) tools/synth.tcl constraints/func.sdc tools/tools.mk FORCE
	$(content_sum)

$(ECO_NETLIST): $(ECO_SUMS)/synth.sum | $(ECO)/design.json
	@mkdir -p $(ECO)/synth
	$(call run_stage,synth,SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(ECO)/synth THREADS=$(THREADS) $(SYNTHESIS),$(ECO))

# cones of the registers that the patch changes or adds
$(ECO_SUMS)/cones.sum: $(ECO_SUMS)/synth.sum $(SUMS)/synth.sum scripts/eco_cones.py FORCE
	$(content_sum)

$(ECO)/cones.txt: $(ECO_SUMS)/cones.sum | $(ECO_NETLIST) $(NETLIST)
	$(call run_stage,cones,$(PYTHON) scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) --platform $(PLATFORM_DIR) \
		$(foreach lef,$(ECO_LEFS),--lef $(lef)) --work $(ECO)/miter --out $@,$(ECO))
	@grep -h "^eco cones" $(ECO)/cones.log

# router stages on the release's routed database
$(ECO_SUMS)/logic.sum: $(ECO_SUMS)/cones.sum $(SUMS)/final.sum flow/eco1_logic.tcl $(SETUP) FORCE
	$(content_sum)
$(ECO_SUMS)/place.sum: $(ECO_SUMS)/logic.sum flow/eco1_place.tcl $(SETUP) FORCE
	$(content_sum)
$(ECO_SUMS)/scan.sum: $(ECO_SUMS)/place.sum flow/eco1_scan.tcl $(SETUP) FORCE
	$(content_sum)
$(ECO_SUMS)/route.sum: $(ECO_SUMS)/scan.sum flow/eco1_route.tcl $(SETUP) $(TIMED) FORCE
	$(content_sum)
$(ECO_SUMS)/final.sum: $(ECO_SUMS)/route.sum flow/final.tcl flow/report.tcl scripts/def_to_gds.py $(SETUP) $(TIMED) FORCE
	$(content_sum)

$(ECO)/logic.odb: $(ECO_SUMS)/logic.sum | $(ECO)/cones.txt $(FLOW)/final/lira.odb
	$(call run_stage,logic,FLOW_IN=$(FLOW)/final/lira.odb FLOW_OUT=$@ ECO_CONES=$(ECO)/cones.txt ECO_PREFIX=$(ECO_PREFIX) \
		$(ROUTER) flow/eco1_logic.tcl,$(ECO))
	@grep -h "^eco" $(ECO)/logic.log

$(ECO)/place.odb: $(ECO_SUMS)/place.sum | $(ECO)/logic.odb
	$(call run_stage,place,FLOW_IN=$(ECO)/logic.odb FLOW_OUT=$@ ECO_ADDED=$(ECO)/logic.added.txt $(ROUTER) flow/eco1_place.tcl,$(ECO))
	@grep -h "^eco" $(ECO)/place.log

$(ECO)/scan.odb: $(ECO_SUMS)/scan.sum | $(ECO)/place.odb
	$(call run_stage,scan,FLOW_IN=$(ECO)/place.odb FLOW_OUT=$@ ECO_CONES=$(ECO)/cones.txt \
		CHAINS_IN=$(FLOW)/scan_stitch.chains.txt $(ROUTER) flow/eco1_scan.tcl,$(ECO))
	@grep -h "^eco" $(ECO)/scan.log

$(ECO)/route.odb: $(ECO_SUMS)/route.sum | $(ECO)/scan.odb
	$(call run_stage,route,FLOW_IN=$(ECO)/scan.odb FLOW_OUT=$@ RELEASE_SPEF=$(FLOW)/final/lira.spef \
		ECO_NETS="$(ECO)/logic.nets.txt $(ECO)/scan.nets.txt" ECO_FILLERS=$(ECO)/place.fillers.txt \
		$(ROUTER) flow/eco1_route.tcl,$(ECO))
	@grep -h "^eco\|^worst" $(ECO)/route.log

# final views and the GDS, as for the release
$(ECO_FINAL)/lira.odb: $(ECO_SUMS)/final.sum | $(ECO)/route.odb
	@mkdir -p $(ECO_FINAL)
	$(call run_stage,final,FLOW_IN=$(ECO)/route.odb FLOW_OUT=$@ $(ROUTER) flow/final.tcl,$(ECO))
	@grep -h "^figure\|corner\|^worst" $(ECO)/final.log

$(ECO_FINAL)/lira.gds: $(ECO_FINAL)/lira.odb
	$(call run_stage,gds,$(PYTHON) scripts/def_to_gds.py --def $(ECO_FINAL)/lira.def --platform $(PLATFORM_DIR) \
		$(foreach master,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,--lef $(PLATFORM_DIR)/lef/$(master).lef) \
		--out $@,$(ECO))
	@{ echo "eco figure cells_added $$(( $$(wc -l < $(ECO)/logic.added.txt) + $$(grep -c . $(ECO)/route.hold.txt) ))"; \
		echo "eco figure cells_removed $$(grep -c . $(ECO)/logic.swept.txt)"; \
		grep -h "^eco: .* cells of the release moved" $(ECO)/place.log | awk '{print "eco figure cells_moved", $$2}'; \
		grep -h "^eco: .* nets rerouted" $(ECO)/route.log | awk '{print "eco figure nets_rerouted", $$2}'; \
		grep -h "^worst final" $(ECO)/final.log | awk '{print "eco figure", $$4 "_" $$3 "_ps", $$5}'; \
		grep -h "Number of violations" $(ECO)/route.log | tail -1 | awk '{print "eco figure drc_violations", $$NF + 0}'; } > $(ECO)/figures.txt

# equivalence of the ECO's routed netlist with the patched RTL
eco-equivalence: $(ECO_FINAL)/lira.odb
	$(EQUIVALENCE_JOB) --stage eco1 --build $(ECO) --netlist $(ECO_FINAL)/lira.v --hints $(ECO)/synth/stages --hints $(FLOW)/synth/stages \
		--platform $(PLATFORM_DIR) --threads $(THREADS) --reference "$(REFERENCE)" --rtl "$(ECO_RTL)" --run "$(EQUIVALENCE)"

# scan shift through every chain of the ECO's routed netlist
eco-scan-shift: $(ECO_FINAL)/lira.odb
	python3 scripts/scan_shift.py --netlist $(ECO_FINAL)/lira.v --chains $(ECO)/scan.chains.txt \
		--platform $(PLATFORM_DIR) --simulator "$(SIMULATION)" --work $(ECO)/sim/scan_shift

# Hand-off views
# The timing models come from a copy of the constraints without the driving
# cell, which would otherwise be counted into every arc of the model. The
# slow corner's session also writes the LEF abstract. The kit's extraction
# rules have one corner, so one SPEF serves every timing corner.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
SDC_VIEWS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lira_$(mode)_$(corner).sdc))
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lira_$(corner).lib) $(SDC_VIEWS) $(VIEWS)/lira.v clock-arrival
	cp $(FINAL)/lira.gds $(FINAL)/lira.def $(FINAL)/lira.spef $(VIEWS)/
	cp $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/clock_arrival.$(corner).rpt) $(VIEWS)/
	@grep -h "^views:" $(foreach corner,$(VIEW_CORNERS),$(STAGE_LOGS)/views_$(corner).log)
	@grep -h "^sdc view: .* mean" $(foreach view,$(SDC_VIEWS),$(STAGE_LOGS)/sdc_$(patsubst lira_%.sdc,%,$(notdir $(view))).log)
	@ls -l $(VIEWS)

$(VIEWS)/lira_%.lib: $(FINAL)/lira.odb flow/views.tcl $(SETUP) $(TIMED)
	@mkdir -p $(VIEWS)
	grep -v "^set_driving_cell" constraints/func.sdc > $(VIEWS)/func_model.$*.sdc
	$(call run_stage,views_$*,FLOW_IN=$(FINAL)/lira.odb FLOW_OUT=$@ VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/func_model.$*.sdc $(ROUTER) flow/views.tcl)

# The SDC views (lira_func_slow.sdc and so on) are the constraints of one
# mode with the corner's mean clock arrival folded into the port delays, so
# that they read without the sign-off procedures.
$(VIEWS)/lira_%.sdc: $(FINAL)/lira.odb flow/sdc_view.tcl $(SETUP) $(TIMED) constraints/shift.sdc
	@mkdir -p $(VIEWS)
	$(call run_stage,sdc_$*,FLOW_IN=$(FINAL)/lira.odb FLOW_OUT=$@ \
		VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(ROUTER) flow/sdc_view.tcl)

$(VIEWS)/lira.v: $(FINAL)/lira.odb
	@mkdir -p $(VIEWS)
	cp $(FINAL)/lira.v $@

$(VIEWS)/lira.lef: $(VIEWS)/lira_slow.lib

# Checks

SIGNOFF_CORES ?= 6
PYTHON ?= $(or $(PYTHON_EXE),python3)

early: $(FLOW)/detail.odb
	signoff run signoff/lira.toml -j $(SIGNOFF_CORES) --early $(FLOW)/detail.def --out $(BUILD)/signoff/early

FLOORPLAN_DEF ?= $(FLOW)/detail.def
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) \
	--floorplan-def $(FLOW)/floorplan.def --settings flow/settings.tcl --platform $(PLATFORM_DIR)

check-floorplan: $(FLOW)/detail.odb floorplan-bad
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

# The floorplan stage must stop on a netlist that lacks a macro. Each .sed
# file edits a copy of the synthesized netlist.
FLOORPLAN_BAD := $(BUILD)/floorplan_bad

floorplan-bad: $(NETLIST)
	@mkdir -p $(FLOORPLAN_BAD)
	@for edits in tests/cases/floorplan_bad/*.sed; do \
		name=$$(basename $$edits .sed); \
		expected=$$(head -1 $$edits | sed 's/^# fails: //'); \
		sed -f $$edits $(NETLIST) > $(FLOORPLAN_BAD)/$$name.v; \
		log=$(FLOORPLAN_BAD)/$$name.log; \
		if SYNTH_NETLIST=$(FLOORPLAN_BAD)/$$name.v FLOW_OUT=$(FLOORPLAN_BAD)/$$name.odb \
			$(ROUTER) flow/floorplan.tcl > $$log 2>&1; then \
			echo "FAIL $$edits: the floorplan took a broken netlist"; exit 1; \
		elif grep -q "floorplan: $$expected" $$log; then \
			echo "PASS $$edits stops the floorplan: $$expected"; \
		else \
			tail -5 $$log; echo "FAIL $$edits: the floorplan did not stop on $$expected"; exit 1; \
		fi; \
	done

EQ_STAGE ?= global
equivalence: $(FLOW)/$(EQ_STAGE).odb
	$(EQUIVALENCE_JOB) --stage $(EQ_STAGE) --build $(FLOW) --platform $(PLATFORM_DIR) \
		--threads $(THREADS) --reference "$(REFERENCE)" --rtl "$(RTL)" --run "$(EQUIVALENCE)"

# picture of the routed layout for the README
picture: $(FINAL)/lira.odb
	PICTURE_DEF=$(FINAL)/lira.def PICTURE_PNG=$(FLOW)/picture.png $(VIEWER) flow/picture.tcl
	convert $(FLOW)/picture.png -resize 720x -colors 64 doc/layout.png

# cells coloured by unit, from the routed database by default
UNIT_DEF ?= $(FINAL)/lira.def
unit-picture: $(UNIT_DEF)
	$(PYTHON) scripts/unit_picture.py --def $(UNIT_DEF) --platform $(PLATFORM_DIR) --png $(BUILD)/placement_units.png
	convert $(BUILD)/placement_units.png -colors 64 doc/placement_units.png

# both pictures of the documents, redrawn by every sign-off run
pictures: picture unit-picture

# map of the global router's overflow over the routed placement, one panel
# for each flow folder in CONGESTION_FLOWS, drawn for the run records
CONGESTION_FLOWS ?= $(FLOW)
congestion-map: $(FLOW)/route.odb
	python3 scripts/congestion_map.py \
		$(foreach flow,$(CONGESTION_FLOWS),--panel $(flow)/route.def $(flow)/route.congestion.rpt) \
		$(foreach tag,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
		$(foreach master,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,--lef $(PLATFORM_DIR)/lef/$(master).lef) \
		--scale 2.5 --out doc/congestion.png

# picture of the static IR drop, from the pin voltages of an IR run of the
# sign-off command (IR_RUN, its --out folder) on the final DEF
IR_RUN ?= $(BUILD)/signoff/ir
ir-picture:
	$(PYTHON) scripts/ir_map.py --def $(FINAL)/lira.def \
		$(foreach master,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,--lef $(PLATFORM_DIR)/lef/$(master).lef) \
		--voltage VDD=$(IR_RUN)/ir/VDD.voltage.csv --voltage VSS=$(IR_RUN)/ir/VSS.voltage.csv \
		--limit 2.5 --out $(FLOW)/ir_drop.png
	convert $(FLOW)/ir_drop.png -font DejaVu-Sans -pointsize 14 -background white \
		-gravity North -splice 0x22 -annotate +0+3 "Static drop on VDD (top) and VSS, worst pin in each 1 um square, + at the worst" \
		-gravity South -splice 0x20 -gravity SouthWest -annotate +4+2 "0%" \
		-gravity South -annotate +0+2 "1.25%" -gravity SouthEast -annotate +4+2 "2.5% of 0.7 V" \
		-colors 64 doc/ir_drop.png

# Scan shift and four-state reset simulations
# The placed netlist by default; make signoff gives the routed one.

SIM_NETLIST ?= $(FLOW)/detail.v
SIM_BUILD := $(BUILD)/sim

SCAN_CHAINS ?= $(FLOW)/scan_stitch.chains.txt
SCAN_SHIFT = python3 scripts/scan_shift.py --netlist $(SIM_NETLIST) --chains $(SCAN_CHAINS) \
	--platform $(PLATFORM_DIR) --simulator "$(SIMULATION)"

scan-shift: $(FLOW)/detail.odb
	$(SCAN_SHIFT) --work $(SIM_BUILD)/scan_shift
	@mkdir -p $(SIM_BUILD)/scan_bad
	@for edits in tests/cases/scan_bad/*.edits; do \
		name=$$(basename $$edits .edits); \
		expected=$$(head -1 $$edits | sed 's/^# fails: //'); \
		log=$(SIM_BUILD)/scan_bad/$$name.log; \
		if $(SCAN_SHIFT) --work $(SIM_BUILD)/scan_bad/$$name --edits $$edits > $$log 2>&1; then \
			echo "FAIL $$edits: the check passed a broken chain"; exit 1; \
		elif grep -q "^FAIL $$expected:" $$log; then \
			echo "PASS $$edits fails on $$expected"; \
		else \
			cat $$log; echo "FAIL $$edits: no FAIL on $$expected"; exit 1; \
		fi; \
	done

RESET_X_DESIGN ?= design.json
RESET_X = python3 scripts/reset_x.py --design $(RESET_X_DESIGN) --platform $(PLATFORM_DIR) --simulator "$(SIMULATION)"

reset-x-rtl:
	$(RESET_X) --work $(SIM_BUILD)/reset_x_rtl
	@mkdir -p $(SIM_BUILD)/reset_x_bad
	@for patch in tests/cases/reset_x_bad/*.patch; do \
		name=$$(basename $$patch .patch); \
		expected=$$(head -1 $$patch | sed 's/^# fails: //'); \
		log=$(SIM_BUILD)/reset_x_bad/$$name.log; \
		if $(RESET_X) --work $(SIM_BUILD)/reset_x_bad/$$name --patch $$patch > $$log 2>&1; then \
			echo "FAIL $$patch: the check passed a missing reset"; exit 1; \
		elif grep -q "RESET_X $$expected is [xz]" $$log; then \
			echo "PASS $$patch fails on $$expected"; \
		else \
			cat $$log; echo "FAIL $$patch: no unknown $$expected"; exit 1; \
		fi; \
	done

reset-x: reset-x-rtl $(FLOW)/detail.odb
	$(RESET_X) --netlist $(SIM_NETLIST) --work $(SIM_BUILD)/reset_x_netlist

# Clock arrivals and the targets that sign-off does not measure
# The report runs on the database named by TARGETS_DB, the final one unless
# told otherwise (make check-targets TARGETS_DB=build/flow/cts.odb), and reads
# the DEF and, where there is one, the SPEF beside it. Each corner is one run.

TARGETS_DB ?= $(FINAL)/lira.odb
REPORTS ?= $(BUILD)/reports/$(notdir $(basename $(TARGETS_DB)))
TARGETS_DEF = $(basename $(TARGETS_DB)).def

$(REPORTS)/clock_arrival.%.figures.txt: $(TARGETS_DB) scripts/clock_arrival.tcl $(SETUP) $(TIMED)
	@mkdir -p $(REPORTS)
	@rm -f $@ $(REPORTS)/clock_arrival.$*.rpt
	@spef=$(basename $(TARGETS_DB)).spef; test -f $$spef || spef=; \
	start=$$(date +%s); \
	if REPORT_DEF=$(TARGETS_DEF) REPORT_SPEF=$$spef REPORT_CORNER=$* REPORT_OUT=$(REPORTS)/clock_arrival.$* \
		$(ROUTER) scripts/clock_arrival.tcl > $(REPORTS)/clock_arrival.$*.log 2>&1; then \
		echo "clock arrival $* $$(( $$(date +%s) - start )) s, see $(REPORTS)/clock_arrival.$*.rpt"; \
	else \
		tail -20 $(REPORTS)/clock_arrival.$*.log; echo "clock arrival $* failed"; exit 1; \
	fi

clock-arrival: $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/clock_arrival.$(corner).figures.txt)

TARGETS_CHECK = python3 scripts/check_targets.py \
	--figures $(REPORTS)/clock_arrival.slow.figures.txt --figures $(REPORTS)/clock_arrival.fast.figures.txt \
	--floorplan-def $(FLOW)/floorplan.def --def $(TARGETS_DEF) --settings flow/settings.tcl --platform $(PLATFORM_DIR)

# The broken inputs run first, so that they are seen to fail whatever the
# verdict on the design below.
check-targets: clock-arrival
	@for edits in tests/cases/targets_bad/*.edits; do \
		expected=$$(head -1 $$edits | sed 's/^# fails: //'); \
		if $(TARGETS_CHECK) --edits $$edits > $(REPORTS)/bad.log 2>&1; then \
			echo "FAIL $$edits: the check passed a broken input"; exit 1; \
		elif grep -q "^FAIL $$expected" $(REPORTS)/bad.log; then \
			echo "PASS $$edits fails on $$expected"; \
		else \
			cat $(REPORTS)/bad.log; echo "FAIL $$edits: no FAIL on $$expected"; exit 1; \
		fi; \
	done
	$(TARGETS_CHECK)

# Worst paths of a sign-off run, for its run record
# SIGNOFF_OUT names the --out folder of the run. The broken reports run first,
# each with its first line, the failure that it must show, taken off.
SIGNOFF_OUT ?= $(BUILD)/signoff/full
WORST_PATHS = python3 scripts/worst_paths.py

worst-paths:
	@mkdir -p $(BUILD)/worst_paths_bad
	@for case in tests/cases/worst_paths_bad/*.rpt; do \
		name=$$(basename $$case); \
		expected=$$(head -1 $$case | sed 's/^# fails: //'); \
		tail -n +2 $$case > $(BUILD)/worst_paths_bad/$$name; \
		if $(WORST_PATHS) --report $(BUILD)/worst_paths_bad/$$name > $(BUILD)/worst_paths_bad/$$name.log 2>&1; then \
			echo "FAIL $$case: the script passed a broken report"; exit 1; \
		elif grep -q "^FAIL $$expected" $(BUILD)/worst_paths_bad/$$name.log; then \
			echo "PASS $$case fails on $$expected"; \
		else \
			cat $(BUILD)/worst_paths_bad/$$name.log; echo "FAIL $$case: no FAIL on $$expected"; exit 1; \
		fi; \
	done
	@mkdir -p $(BUILD)/reports
	$(WORST_PATHS) $(SIGNOFF_OUT) --out $(BUILD)/reports/worst_paths.rst

# Hand-off views against the routed layout, the plan's pins and the block's
# own slack at every port, one corner a session
VIEW_CHECKS := $(VIEWS)/check

$(VIEW_CHECKS)/block.%.txt: $(FINAL)/lira.odb scripts/port_slack.tcl $(SETUP) $(TIMED)
	@mkdir -p $(VIEW_CHECKS)
	@if SLACK_CORNER=$* SLACK_VIEW=block SLACK_DB=$(FINAL)/lira.odb SLACK_OUT=$@ \
		$(ROUTER) scripts/port_slack.tcl > $(VIEW_CHECKS)/block.$*.log 2>&1; then \
		echo "port slack $*, see $@"; \
	else \
		tail -20 $(VIEW_CHECKS)/block.$*.log; echo "port slack $* failed"; rm -f $@; exit 1; \
	fi

VIEWS_CHECK = python3 scripts/check_views.py
PIN_VIEWS = --lef $(VIEWS)/lira.lef --def $(FINAL)/lira.def --plan tests/cases/views/plan_pins.txt
MODEL_VIEWS = --router "$(ROUTER)" \
	$(foreach corner,$(VIEW_CORNERS),--corner $(corner):$(VIEWS)/lira_$(corner).lib:$(VIEW_CHECKS)/block.$(corner).txt)

# Each SDC view is read in a fresh session of the open timer with the kit's
# Liberty and the netlist alone, and timed against the project's constraints
# on the routed database.
SDC_READER = sta -no_init -no_splash -exit
SDC_READING = --netlist $(VIEWS)/lira.v --platform $(PLATFORM_DIR) --reader "$(SDC_READER)" --jobs $(THREADS)
SDC_TIMING = --db $(FINAL)/lira.odb \
	$(foreach view,$(SDC_VIEWS),--sdc $(subst _,:,$(patsubst lira_%.sdc,%,$(notdir $(view)))):$(view))

# The broken views run first, as for check-targets. A broken SDC is read as
# the functional view at the slow corner.
check-views: $(VIEWS)/lira.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lira_$(corner).lib $(VIEW_CHECKS)/block.$(corner).txt) \
		$(SDC_VIEWS) $(VIEWS)/lira.v
	@mkdir -p $(VIEW_CHECKS)
	@for case in tests/cases/views_bad/*.sdc; do \
		name=$$(basename $$case .sdc); \
		expected=$$(head -1 $$case | sed 's/^# fails: //'); \
		log=$(VIEW_CHECKS)/bad_$$name.log; \
		if $(VIEWS_CHECK) $(SDC_READING) --sdc func:slow:$$case --work $(VIEW_CHECKS)/bad_$$name > $$log 2>&1; then \
			echo "FAIL $$case: the check passed a broken view"; exit 1; \
		elif grep -q "^FAIL $$expected" $$log; then \
			echo "PASS $$case fails on $$expected"; \
		else \
			cat $$log; echo "FAIL $$case: no FAIL on $$expected"; exit 1; \
		fi; \
	done
	@for edits in tests/cases/views_bad/*.edits; do \
		name=$$(basename $$edits .edits); \
		expected=$$(head -1 $$edits | sed 's/^# fails: //'); \
		log=$(VIEW_CHECKS)/bad_$$name.log; \
		if $(VIEWS_CHECK) $(PIN_VIEWS) $(MODEL_VIEWS) --work $(VIEW_CHECKS)/bad_$$name --edits $$edits > $$log 2>&1; then \
			echo "FAIL $$edits: the check passed a broken view"; exit 1; \
		elif grep -q "^FAIL $$expected" $$log; then \
			echo "PASS $$edits fails on $$expected"; \
		else \
			cat $$log; echo "FAIL $$edits: no FAIL on $$expected"; exit 1; \
		fi; \
	done
	$(VIEWS_CHECK) $(PIN_VIEWS) $(MODEL_VIEWS) $(SDC_READING) $(SDC_TIMING) --work $(VIEW_CHECKS)

# Sign-off
# Every stage to GDS, the hand-off views and the documents' pictures, then the project's own checks
# on the routed design and the sign-off command. Each check runs even where
# an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_RUN_CORES ?= 2
SIGNOFF_FLAGS ?=
#
# The ECO level (lira_eco1) is built from the release's routed database and
# gets the same checks on its own database, with its own views, reports and
# simulation folders. Release 1.3's hand-off views are those in
# build/eco1/views.
ECO_LEVEL = FINAL=$(ECO_FINAL) VIEWS=$(ECO)/views TARGETS_DB=$(ECO_FINAL)/lira.odb \
	REPORTS=$(BUILD)/reports/eco1 STAGE_LOGS=$(ECO)/views_logs SIM_NETLIST=$(ECO_FINAL)/lira.v \
	SIM_BUILD=$(ECO)/sim SCAN_CHAINS=$(ECO)/scan.chains.txt FLOORPLAN_DEF=$(ECO_FINAL)/lira.def \
	RESET_X_DESIGN=$(ECO)/design.json

eco-checks: eco
	@failed=""; \
	for check in views scan-shift reset-x check-floorplan check-targets check-views; do \
		$(MAKE) $$check $(ECO_LEVEL) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-checks: failed:$$failed"; exit 1; fi

signoff: views pictures eco
	@failed=""; \
	for check in scan-shift reset-x check-floorplan check-targets check-views; do \
		$(MAKE) $$check SIM_NETLIST=$(FINAL)/lira.v || failed="$$failed $$check"; \
	done; \
	$(MAKE) eco-checks || failed="$$failed eco-checks"; \
	signoff run signoff/lira.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || failed="$$failed signoff"; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco1 || failed="$$failed signoff-eco1"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# Continuous integration
# The function checks and the layout checks run side by side.

# The cases of the bench patch are compared with the patched copy, which
# carries them without their debug files.
model-check: eco-sources
	python3 model/test_model.py
	python3 model/workload.py --out $(BUILD)/cases > $(BUILD)/cases.log
	diff -r -q -x floorplan_bad -x scan_bad -x reset_x_bad -x targets_bad -x worst_paths_bad -x views -x views_bad \
		-x frozen_except_bad tests/cases $(BUILD)/cases
	for name in $(ECO_CASES); do \
		python3 model/workload.py --only $$name --out $(BUILD)/eco_cases >> $(BUILD)/cases.log || exit 1; \
		diff -r -q -x 'detail_*.txt' $(ECO)/tests/cases/$$name $(BUILD)/eco_cases/$$name || exit 1; \
	done

ci-function: model-check reset-x-rtl
	signoff run signoff/lira.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

ci-flow: place
	$(MAKE) equivalence EQ_STAGE=detail
	$(MAKE) check-floorplan
	$(MAKE) early

# The ECO level's function checks on the patched copy, and its constraints on
# the patched synthesis. The function checks need only the patched sources, so
# they start without waiting for the synthesis.
ci-eco-function: eco-sources
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_eco1

ci-eco-early: eco-synth
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --early $(ECO_NETLIST) --out $(BUILD)/signoff/eco1_early

ci-eco: ci-eco-function ci-eco-early

ci:
	@mkdir -p $(BUILD)
	$(MAKE) -j 4 --output-sync=target ci-function ci-flow ci-eco-function ci-eco-early

clean:
	rm -rf $(FLOW) $(BUILD)/signoff/early

FORCE:
