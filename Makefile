DESIGN := fetlar_pfu
BUILD := build/$(DESIGN)
PLATFORM := build/platform
SDC_FILE ?= constraints/$(DESIGN)_func.sdc

include tools/tools.mk

# The RTL file list comes from design.json. Until that file exists the package
# is read first and then every other file under rtl/.
ifneq ($(wildcard design.json),)
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES = rtl/pfu_pkg.sv $(filter-out rtl/pfu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

export FLOW_BUILD := $(CURDIR)/$(BUILD)
FLOW_THREADS ?= 8
export FLOW_THREADS
export SDC_FILE
# Drop-in budgets against release 1.0's views (constraints/fetlar_pfu_dropin.sdc),
# read by the ECO stage when named here. Off: in their trial (run record dropin1)
# the ports still missed the drop-in rule and setup at SS failed by 2.3 ps.
DROPIN_SDC ?=
DROPIN_INPUTS = $(if $(DROPIN_SDC),$(DROPIN_SDC) $(dir $(DROPIN_SDC))$(DESIGN)_dropin.txt)
export DROPIN_SDC
# Scan enable stays free in the flow, so that shift paths are timed and repaired too.
export SCAN_EN_FREE := 1

.PHONY: all platform synth floorplan pdn scan place cts route eco picture clean FORCE
all: place

# STAGE INPUTS
# A stage runs again when the hash of its inputs changes: scripts, settings,
# the previous stage's database, constraints and tool versions. Dates of files
# do not count.
COMMON = flow/settings.tcl flow/common.tcl
PLATFORM_INPUTS = flow/platform.tcl flow/settings.tcl
SYNTH_INPUTS = $(SYNTH_SCRIPT) flow/settings.tcl $(wildcard design.json) $(RTL_FILES) $(SDC_FILE)
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pin_places.txt $(COMMON) $(SDC_FILE) $(PLATFORM)/tech.lef $(BUILD)/synth/$(DESIGN).v
PDN_INPUTS = flow/pdn.tcl $(COMMON) $(BUILD)/floorplan/$(DESIGN).odb
SCAN_INPUTS = flow/scan.tcl $(COMMON) $(BUILD)/pdn/$(DESIGN).odb
PLACE_INPUTS = flow/place.tcl flow/stitch.tcl $(PLACE_PATH_REPORT) $(PLACE_NET_LAYERS) $(COMMON) $(SDC_FILE) $(PLATFORM)/setRC.tcl $(BUILD)/scan/$(DESIGN).odb
CTS_INPUTS = flow/cts.tcl flow/stages.tcl $(CLOCK_TREE_SCRIPT) $(PLACE_NET_LAYERS) $(COMMON) $(SDC_FILE) $(PLATFORM)/setRC.tcl $(BUILD)/place/$(DESIGN).odb
EXTRACTION_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ROUTE_INPUTS = flow/route.tcl flow/stages.tcl $(REPAIR_PRICES_SCRIPT) $(COMMON) $(SDC_FILE) $(PLATFORM)/setRC.tcl $(EXTRACTION_RULES) \
    $(BUILD)/cts/$(DESIGN).odb
ECO_INPUTS = flow/eco.tcl flow/stages.tcl $(COMMON) $(SDC_FILE) $(DROPIN_INPUTS) $(PLATFORM)/setRC.tcl $(EXTRACTION_RULES) \
    $(BUILD)/route/$(DESIGN).odb

# Rewrites the hash file only when its content changes, so that make sees
# a new date on it only then. Paths inside the checkout are written relative
# to it, so that another checkout of the same files reruns nothing.
define hash_inputs
	@mkdir -p $(@D)
	@{ sums=$$(sha256sum $(1)) || exit 1; printf '%s\n' "$$sums" | sed 's|  $(CURDIR)/|  |'; \
	    echo "$(2)"; echo "FLOW_HOME=$(FLOW_HOME) SDC_FILE=$(SDC_FILE) FLOW_THREADS=$(FLOW_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

define timed
	@start=$$(date +%s); $(1) || exit 1; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/runtime.rpt
endef

# PLATFORM
platform: $(PLATFORM)/done
$(PLATFORM)/inputs.sha: FORCE
	$(call hash_inputs,$(PLATFORM_INPUTS) $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,)
$(PLATFORM)/done: $(PLATFORM)/inputs.sha
	tclsh flow/platform.tcl > $(PLATFORM)/platform.log
	touch $@
$(PLATFORM)/tech.lef $(PLATFORM)/setRC.tcl: $(PLATFORM)/done

# SYNTHESIS
synth: $(BUILD)/synth/done
$(BUILD)/synth/inputs.sha: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),$(SYNTH_VERSION))
$(BUILD)/synth/done: $(BUILD)/synth/inputs.sha
	rm -rf $(BUILD)/synth/stages
	$(call timed,FLOW_SETTINGS=flow/settings.tcl STAGE_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" \
	    $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; },synth)
	touch $@
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/done

# LAYOUT STAGES
# Each stage leaves a database for the router and a DEF for other tools.
define layout_stage
$(1): $(BUILD)/$(1)/done
$(BUILD)/$(1)/inputs.sha: $(3) FORCE
	$$(call hash_inputs,$(2),$$(PNR_VERSION))
$(BUILD)/$(1)/done: $(BUILD)/$(1)/inputs.sha
	$$(call timed,$$(PNR_RUN) -log $(BUILD)/$(1)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; },$(1))
	touch $$@
$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/done
endef

$(eval $(call layout_stage,floorplan,$(FLOORPLAN_INPUTS),$(PLATFORM)/done $(BUILD)/synth/done))
$(eval $(call layout_stage,pdn,$(PDN_INPUTS),$(BUILD)/floorplan/done))
$(eval $(call layout_stage,scan,$(SCAN_INPUTS),$(BUILD)/pdn/done))
$(eval $(call layout_stage,place,$(PLACE_INPUTS),$(BUILD)/scan/done))
$(eval $(call layout_stage,cts,$(CTS_INPUTS),$(BUILD)/place/done))
$(eval $(call layout_stage,route,$(ROUTE_INPUTS),$(BUILD)/cts/done))
$(eval $(call layout_stage,eco,$(ECO_INPUTS),$(BUILD)/route/done))

# DROP-IN ECO
# On the ECO stage's routed database, the ports' paths are changed towards
# release 1.0's port arcs (constraints/release_1.0_arcs.txt, written
# by scripts/flow/dropin_table.py --release-arcs from 1.0's views): buffers
# in front of outputs that come too early and behind inputs that hold too
# long, then Vt flavors on extracted wires (flow/dropin.tcl). The stage's
# reports come from a session of their own (flow/dropin_report.tcl).
export DROPIN_RELEASE_ARCS := constraints/release_1.0_arcs.txt
DROPIN_STAGE_INPUTS = flow/dropin.tcl flow/dropin_report.tcl flow/stages.tcl $(COMMON) $(SDC_FILE) $(DROPIN_RELEASE_ARCS) \
    $(PLATFORM)/setRC.tcl $(BUILD)/eco/$(DESIGN).odb
dropin: $(BUILD)/dropin/done
$(BUILD)/dropin/inputs.sha: $(BUILD)/eco/done FORCE
	$(call hash_inputs,$(DROPIN_STAGE_INPUTS),$(PNR_VERSION))
$(BUILD)/dropin/done: $(BUILD)/dropin/inputs.sha
	$(call timed,$(PNR_RUN) -log $(BUILD)/dropin/dropin.log flow/dropin.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/dropin/dropin.log; exit 1; },dropin)
	$(call timed,$(PNR_RUN) -log $(BUILD)/dropin/report.log flow/dropin_report.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/dropin/report.log; exit 1; },dropin_report)
	touch $@
$(BUILD)/dropin/$(DESIGN).odb: $(BUILD)/dropin/done

# PLACEMENT SUMMARY AND PICTURES
# The congestion map bins the router's overflow markers and draws them over
# the macros. The node-return map shows stage 1 in red and stage 2 in blue.
MACRO_LEFS = $(foreach macro,fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
place: $(BUILD)/place/$(DESIGN).png
$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/done scripts/flow/picture.tcl scripts/flow/congestion_map.py \
	    scripts/flow/cell_map.py
	$(PNR_CONGESTION) $(BUILD)/place/place.log > $(BUILD)/place/congestion_summary.rpt
	python3 scripts/flow/congestion_map.py $(BUILD)/place/congestion.rpt --def $(BUILD)/place/$(DESIGN).def \
	    $(MACRO_LEFS) --png $(BUILD)/place/congestion.png > $(BUILD)/place/congestion_map.rpt
	python3 scripts/flow/cell_map.py $(BUILD)/place/$(DESIGN).def $(MACRO_LEFS) \
	    --cells 'u_node_return_pipe.first_data*' --cells 'u_node_return_pipe.out_data*' \
	    --png $(BUILD)/place/node_return.png > $(BUILD)/place/node_return_map.rpt
	PICTURE_DEF=$(BUILD)/place/$(DESIGN).def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.25 \
	    $(VIEWER_RUN) scripts/flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 || { tail -5 $(BUILD)/place/picture.log; exit 1; }
	@cat $(BUILD)/place/summary.rpt $(BUILD)/place/congestion_summary.rpt

# ROUTING DEMAND
# The clock tree's database routed globally as the route stage first does,
# with demand against capacity by region and layer and the nets of the
# overflowing edges by group (make demand; DEMAND_STAGE=place for earlier).
DEMAND_STAGE ?= cts
DEMAND = $(BUILD)/demand
.PHONY: demand
demand: $(BUILD)/$(DEMAND_STAGE)/done scripts/flow/route_demand.tcl scripts/flow/route_demand.py
	mkdir -p $(DEMAND)
	DEMAND_ODB=$(BUILD)/$(DEMAND_STAGE)/$(DESIGN).odb DEMAND_DIR=$(DEMAND) \
	    $(PNR_RUN) -log $(DEMAND)/demand.log scripts/flow/route_demand.tcl > /dev/null 2>&1 \
	    || { tail -20 $(DEMAND)/demand.log; exit 1; }
	python3 scripts/flow/route_demand.py --def $(BUILD)/$(DEMAND_STAGE)/$(DESIGN).def $(MACRO_LEFS) \
	    --guides $(DEMAND)/guides.txt --nets $(DEMAND)/nets.tsv --congestion $(DEMAND)/congestion.rpt \
	    --adjustment $(shell sed -n 's/^set routing_adjustment \([0-9.]*\).*/\1/p' flow/settings.tcl) \
	    > $(DEMAND)/demand.rpt
	@sed -n '1,40p' $(DEMAND)/demand.rpt

# ROUTER VIOLATIONS BY NET GROUP
# The violations of a routed stage (make violations; VIOLATION_STAGE=route for
# the route stage) by the groups of their nets, their layers and regions.
VIOLATION_STAGE ?= eco
VIOLATIONS = $(BUILD)/violations/$(VIOLATION_STAGE)
.PHONY: violations
violations: $(BUILD)/$(VIOLATION_STAGE)/done scripts/flow/route_demand.tcl scripts/flow/violation_nets.py
	mkdir -p $(VIOLATIONS)
	DEMAND_NETS_ONLY=1 DEMAND_ODB=$(BUILD)/$(VIOLATION_STAGE)/$(DESIGN).odb DEMAND_DIR=$(VIOLATIONS) \
	    $(PNR_RUN) -log $(VIOLATIONS)/nets.log scripts/flow/route_demand.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIOLATIONS)/nets.log; exit 1; }
	python3 scripts/flow/violation_nets.py --drc $(BUILD)/$(VIOLATION_STAGE)/drc.rpt \
	    --def $(BUILD)/$(VIOLATION_STAGE)/$(DESIGN).def $(MACRO_LEFS) --nets $(VIOLATIONS)/nets.tsv \
	    > $(VIOLATIONS)/violations.rpt
	@cat $(VIOLATIONS)/violations.rpt

# FINAL STAGE AND HAND-OFF VIEWS
# The final stage fills the rows of the routed database of FINAL_FROM (dropin,
# or eco or route for an earlier stage) and writes the DEF, netlists, SPEF and abstract.
# Each corner's timing view comes from a session of its own, since with
# several corners loaded the fast view took the slow clock-to-output.
FINAL_FROM ?= dropin
export FINAL_FROM
FINAL = $(BUILD)/final
FINAL_INPUTS = flow/final.tcl $(COMMON) $(PLATFORM)/setRC.tcl $(BUILD)/$(FINAL_FROM)/$(DESIGN).odb
$(eval $(call layout_stage,final,$(FINAL_INPUTS),$(PLATFORM)/done $(BUILD)/$(FINAL_FROM)/$(DESIGN).odb))

KIT = $(FLOW_HOME)/platforms/asap7
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEW_CORNERS = SS TT FF
# VIEW_CLOCKS=ideal serves a layout without a clock tree.
VIEW_CLOCKS ?= propagated
VIEW_SDC = $(FINAL)/views/no_driver.sdc

.PHONY: views
views: $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).png $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(DESIGN)_$(corner).lib) \
	    $(FINAL)/$(DESIGN)_func.sdc $(FINAL)/$(DESIGN)_scan_shift.sdc
	@cat $(FINAL)/summary.rpt

# Macros have no layout in the kit and stay empty cells, which sign-off
# reads as black boxes.
$(FINAL)/$(DESIGN).gds: $(FINAL)/done scripts/flow/merge_gds.py
	$(call timed,$(GDS_PYTHON) scripts/flow/merge_gds.py $(FINAL)/$(DESIGN).def --tech $(PLATFORM)/asap7.lyt \
	    --lef $(PLATFORM)/tech.lef $(foreach flavor,L SL R,--lef $(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef \
	    --gds $(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) $(MACRO_LEFS) --top $(DESIGN) \
	    --allow-empty 'fake(ram|regfile).*' --output $@.new > $(FINAL)/gds.log 2>&1 \
	    || { tail -20 $(FINAL)/gds.log; exit 1; },gds)
	mv $@.new $@

$(FINAL)/$(DESIGN).png: $(FINAL)/done scripts/flow/picture.tcl
	PICTURE_DEF=$(FINAL)/$(DESIGN).def PICTURE_FILE=$@ PICTURE_RESOLUTION=0.25 \
	    $(VIEWER_RUN) scripts/flow/picture.tcl > $(FINAL)/picture.log 2>&1 || { tail -5 $(FINAL)/picture.log; exit 1; }

$(VIEW_SDC): $(SDC_FILE)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# Scan enable is held low in the views, as in the functional mode of sign-off.
$(FINAL)/$(DESIGN)_%.lib: $(FINAL)/done $(VIEW_SDC) scripts/flow/timing_view.tcl
	$(call timed,VIEW_CORNER=$* VIEW_CLOCKS=$(VIEW_CLOCKS) VIEW_SDC=$(VIEW_SDC) SCAN_EN_FREE=0 \
	    $(PNR_RUN) -log $(FINAL)/views/$*.log scripts/flow/timing_view.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FINAL)/views/$*.log; exit 1; },view_$*)

# What-if views: make view-swap SWAP_INSTS="..." SWAP_TO=MASTER SWAP_OUT=DIR writes
# views of the final layout with those instances on another master, for the run
# records (compare them with make check-liberty-release CHECK_FINAL=DIR).
.PHONY: view-swap
view-swap: $(FINAL)/done $(VIEW_SDC)
	@[ -n "$(SWAP_INSTS)" ] && [ -n "$(SWAP_TO)" ] && [ -n "$(SWAP_OUT)" ] \
	    || { echo "view-swap needs SWAP_INSTS, SWAP_TO and SWAP_OUT"; exit 2; }
	@mkdir -p $(SWAP_OUT)
	@for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_SDC) SCAN_EN_FREE=0 SWAP_INSTS="$(SWAP_INSTS)" SWAP_TO=$(SWAP_TO) \
	    SWAP_OUT=$(SWAP_OUT) $(PNR_RUN) -log $(SWAP_OUT)/$$corner.log scripts/flow/view_swap.tcl > /dev/null 2>&1 \
	    || { tail -20 $(SWAP_OUT)/$$corner.log; exit 1; }; grep '^swap ' $(SWAP_OUT)/$$corner.log; done

$(FINAL)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(FINAL)/done
	cp $< $@

# CLOCK TREE AND ROUTING SUMMARIES
# Skew and insertion delay come from the stage's clock arrival report, with the
# bank write registers' intended delay taken off as in make check-clock-tree. A
# clock over its limit is printed as FAIL here and fails make check-clock-tree;
# a report that cannot be read fails the target.
CLOCK_TREE = python3 scripts/checks/clock_tree.py
define stage_summary
$(1): $(BUILD)/$(1)/clock_tree.txt
$(BUILD)/$(1)/clock_tree.txt: $(BUILD)/$(1)/done scripts/checks/clock_tree.py
	@status=0; $(CLOCK_TREE) $(BUILD)/$(1)/clock_tree.rpt --clocks clk pclk \
	    --offset 'u_fill_unit.gen_kind*.gen_bank*.write_[fstd]*=$$(WRITE_CLOCK_DELAY)/$$(WRITE_CLOCK_DELAY_FF)' > $$@.new || status=$$$$?; \
	    [ $$$$status -le 1 ] || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $(2) $$@
endef

$(eval $(call stage_summary,cts,$(BUILD)/cts/summary.rpt))
$(eval $(call stage_summary,route,$(BUILD)/grt/summary.rpt $(BUILD)/route/summary.rpt))
$(eval $(call stage_summary,eco,$(BUILD)/eco/summary.rpt))
$(eval $(call stage_summary,dropin,$(BUILD)/dropin/summary.rpt))

clean:
	rm -rf $(BUILD) $(PLATFORM)

-include mk/*.mk
