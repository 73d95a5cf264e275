# OWN CHECKS
# Run from the project root, alone (make -f mk/checks.mk check-selftest) or included by the top Makefile.

CHECK_PYTHON ?= python3
CHECK_STAGES ?= build/fetlar_pfu
CHECK_NETLIST ?= $(CHECK_STAGES)/synth/fetlar_pfu.v
CHECK_FLOORPLAN_DEF ?= $(CHECK_STAGES)/floorplan/fetlar_pfu.def
CHECK_PLACED_DEF ?= $(CHECK_STAGES)/place/fetlar_pfu.def
CHECK_GRID_DEF ?= $(CHECK_PLACED_DEF)
CHECK_GRID_SOURCES ?= $(CHECK_STAGES)/pdn/power_sources.toml
CHECK_TECH_LEF ?= build/platform/tech.lef
CHECK_GDS ?= $(CHECK_STAGES)/final/fetlar_pfu.gds
CHECK_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = --lef $(CHECK_TECH_LEF) \
    $(foreach flavor,L SL R,--lef $(CHECK_KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(foreach macro,fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64,--lef $(CHECK_KIT_LEF)/$(macro).lef)

.PHONY: checks check-selftest check-slvt check-grid check-power-sources check-utilization check-floorplan check-placed-slack \
    check-gds-layers check-clock-tree check-routed-result check-lef-abstract check-liberty-model check-liberty-release

checks: check-slvt check-grid check-power-sources check-utilization check-floorplan check-placed-slack \
    check-clock-tree check-gds-layers

# Every check must fail on its bad inputs under tests/cases/checks.
check-selftest: check-netlist-selftest
	bash scripts/checks/selftest.sh

# The netlist checks test themselves on faulty copies of the build's netlists,
# so the self-test needs synthesis and placement.
include mk/verify.mk

check-slvt:
	$(CHECK_PYTHON) scripts/checks/slvt_share.py $(CHECK_NETLIST)
	$(CHECK_PYTHON) scripts/checks/slvt_share.py $(CHECK_PLACED_DEF)

check-grid:
	$(CHECK_PYTHON) scripts/checks/grid_share.py $(CHECK_GRID_DEF) --lef $(CHECK_TECH_LEF)

check-power-sources:
	$(CHECK_PYTHON) scripts/checks/power_sources.py signoff/fetlar_pfu.toml $(CHECK_GRID_SOURCES)

check-utilization:
	$(CHECK_PYTHON) scripts/checks/utilization.py $(CHECK_FLOORPLAN_DEF) $(CHECK_LEFS)

check-floorplan:
	$(CHECK_PYTHON) scripts/checks/floorplan_scan.py --placed $(CHECK_PLACED_DEF) --floorplan $(CHECK_FLOORPLAN_DEF) \
	    $(CHECK_LEFS) --settings flow/settings.tcl --pending signoff/pending

check-placed-slack:
	$(CHECK_PYTHON) scripts/checks/placed_slack.py $(CHECK_STAGES)/place/summary.rpt --pending signoff/pending

# The layer numbers come from the kit's own layer map, not from the derived platform.
check-gds-layers:
	$(CHECK_GDS_PYTHON) scripts/checks/gds_layers.py $(CHECK_GDS) --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# Skew and insertion delay of each clock after the tree, from the stage's arrival report.
CHECK_CLOCK_STAGE ?= cts

# The bank write registers are late on purpose by the delay ahead of their clock gates.
WRITE_CLOCK_DELAY := $(shell sed -n 's/^set write_clock_delay \([0-9.]*\).*/\1/p' flow/settings.tcl)
WRITE_CLOCK_DELAY_FF := $(shell sed -n 's/^set write_clock_delay_ff \([0-9.]*\).*/\1/p' flow/settings.tcl)

# From the ECO stage on, the core reset synchronizer is late on purpose by the chain ahead of its
# clock pins, by what the ECO stage's register_clocks.rpt of run faults5 gives after routing.
RESET_SYNC_DELAY := 50
RESET_SYNC_DELAY_FF := 27
RESET_SYNC_OFFSET = $(if $(filter eco dropin,$(CHECK_CLOCK_STAGE)),--offset 'u_core_reset_sync.u_*=$(RESET_SYNC_DELAY)/$(RESET_SYNC_DELAY_FF)')

check-clock-tree:
	$(CHECK_PYTHON) scripts/checks/clock_tree.py $(CHECK_STAGES)/$(CHECK_CLOCK_STAGE)/clock_tree.rpt --clocks clk pclk \
	    --offset 'u_fill_unit.gen_kind*.gen_bank*.write_[fstd]*=$(WRITE_CLOCK_DELAY)/$(WRITE_CLOCK_DELAY_FF)' \
	    $(RESET_SYNC_OFFSET)

# Slack at both corners, router DRC and unrouted nets of the last routed stage (the drop-in ECO).
CHECK_ROUTED_STAGE ?= dropin

check-routed-result:
	$(CHECK_PYTHON) scripts/checks/routed_result.py $(CHECK_STAGES)/$(CHECK_ROUTED_STAGE)/summary.rpt --pending signoff/pending

# HAND-OFF VIEWS
# The abstract and the timing views of the final stage, against the floorplan's pins and the block's own timing.
CHECK_FINAL ?= $(CHECK_STAGES)/final
CHECK_OUT ?= build/fetlar_pfu/checks
CHECK_STA ?= sta
CHECK_VIEW_CORNERS ?= SS TT FF

check-lef-abstract:
	$(CHECK_PYTHON) scripts/checks/lef_abstract.py $(CHECK_FINAL)/fetlar_pfu.lef --floorplan $(CHECK_FLOORPLAN_DEF) \
	    --lef $(CHECK_TECH_LEF)

# One corner per session, timed on the final netlist and SPEF with the views' own SDC.
# The views are written with scan_en held low, as in sign-off's functional mode, while the top
# Makefile exports SCAN_EN_FREE=1 for the flow. The timing holds it low too, since with scan_en
# free it gave the scan_out ports paths that the views rightly leave out.
$(CHECK_OUT)/port_timing_%.rpt: $(CHECK_FINAL)/fetlar_pfu_logic.v $(CHECK_FINAL)/fetlar_pfu.spef \
	    $(CHECK_FINAL)/views/no_driver.sdc scripts/checks/port_timing.tcl
	mkdir -p $(@D)
	SCAN_EN_FREE=0 PORT_TIMING_CORNER=$* PORT_TIMING_REPORT=$@ PORT_TIMING_NETLIST=$(CHECK_FINAL)/fetlar_pfu_logic.v \
	    PORT_TIMING_SPEF=$(CHECK_FINAL)/fetlar_pfu.spef PORT_TIMING_SDC=$(CHECK_FINAL)/views/no_driver.sdc \
	    $(CHECK_STA) -no_splash -exit scripts/checks/port_timing.tcl > $(CHECK_OUT)/port_timing_$*.log 2>&1 \
	    || { grep -v '^Warning' $(CHECK_OUT)/port_timing_$*.log | tail -5; exit 1; }
	test -s $@

check-liberty-model: $(foreach corner,$(CHECK_VIEW_CORNERS),$(CHECK_OUT)/port_timing_$(corner).rpt)
	@status=0; for corner in $(CHECK_VIEW_CORNERS); do \
	    $(CHECK_PYTHON) scripts/checks/liberty_model.py $(CHECK_FINAL)/fetlar_pfu_$$corner.lib \
	        --timing $(CHECK_OUT)/port_timing_$$corner.rpt --corner $$corner || status=1; \
	done; exit $$status

# The views against those of the release that this one must drop in for (make check-liberty-release
# RELEASE_VIEWS=DIR, a final folder of that release's build).
RELEASE_VIEWS ?=

check-liberty-release:
	@[ -n "$(RELEASE_VIEWS)" ] || { echo "FAIL liberty_release: no RELEASE_VIEWS given"; exit 2; }
	@status=0; for corner in $(CHECK_VIEW_CORNERS); do \
	    $(CHECK_PYTHON) scripts/checks/liberty_release.py $(CHECK_FINAL)/fetlar_pfu_$$corner.lib \
	        --release $(RELEASE_VIEWS)/fetlar_pfu_$$corner.lib --corner $$corner || status=1; \
	done; exit $$status
