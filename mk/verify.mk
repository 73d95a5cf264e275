# NETLIST CHECKS
# Run from the project root, alone (make -f mk/verify.mk equiv) or included by the top Makefile.

ifndef VERIFY_INCLUDED
VERIFY_INCLUDED := 1

ifndef PNR_RUN
include tools/tools.mk
endif
include tools/verify.mk

CHECK_PYTHON ?= python3
BUILD ?= build/fetlar_pfu
VERIFY_DIR ?= $(BUILD)/verify
VERIFY_THREADS ?= 4
MACRO_MODELS = $(sort $(wildcard models/*.sv))

# The final netlist without fillers once the flow writes one, else one written from the placed database.
NETLIST ?= $(firstword $(wildcard $(BUILD)/final/fetlar_pfu_logic.v) $(VERIFY_DIR)/placed.v)
SYNTH_NETLIST ?= $(BUILD)/synth/fetlar_pfu.v
# The ECO stage moves the head of chain 15, and its stitching report goes with the final netlist.
SCAN_CHAIN_REPORT ?= $(if $(filter $(BUILD)/final/%,$(NETLIST)),$(BUILD)/eco/scan_chains.rpt,$(BUILD)/place/scan_chains.rpt)
RESET_NETLIST ?= $(NETLIST)
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_BUDGET_S ?= 1800

.PHONY: check-scan-shift check-reset-xprop equiv equiv-release check-netlist-selftest \
    check-scan-shift-selftest check-reset-xprop-selftest check-equiv-selftest

$(VERIFY_DIR)/placed.v: $(BUILD)/place/fetlar_pfu.odb scripts/checks/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(PNR_RUN) scripts/checks/write_netlist.tcl > $(VERIFY_DIR)/placed.log 2>&1 \
	    || { tail -5 $(VERIFY_DIR)/placed.log; exit 1; }

# SCAN SHIFT
# Resets stay released during the shift, as on a tester.
check-scan-shift: $(NETLIST)
	$(CHECK_PYTHON) scripts/checks/scan_shift.py $(NETLIST) --chain-report $(SCAN_CHAIN_REPORT) \
	    --models $(MACRO_MODELS) --simulator '$(NETLIST_SIM)' --work $(VERIFY_DIR)/scan_shift \
	    --hold rst_n=1 --hold presetn=1

# RESET FROM X
# Minimum reset lengths and port classes follow the interface specification.
# A data bus is judged only while its valid is high, and an input bus is held
# unknown while its valid is low.
RESET_ARGS = --clock clk=0.87 --clock pclk=10 \
    --reset rst_n=clk:16,pclk:3 --reset presetn=pclk:3,clk:3 \
    $(foreach port,0 1 2 3,--data-output lookup$(port)_result=lookup$(port)_result_valid) \
    $(foreach port,0 1,--data-output l1_request$(port)_line=l1_request$(port)_valid \
        --data-output l1_request$(port)_tag=l1_request$(port)_valid) \
    --data-output node_return_out_data=node_return_out_valid --data-output apb_prdata=apb_pready \
    --data-input leaf_record=leaf_valid \
    $(foreach port,0 1 2 3,--data-input lookup$(port)_query=lookup$(port)_valid) \
    --data-input l1_fill_tag=l1_fill_valid --data-input l1_fill_data=l1_fill_valid \
    --data-input node_return_in_data=node_return_in_valid \
    --data-input apb_pwrite=apb_psel --data-input apb_paddr=apb_psel --data-input apb_pwdata=apb_psel \
    --data-input scan_in=scan_en \
    --settle 8 --window 64 --models $(MACRO_MODELS) --simulator '$(NETLIST_SIM)'

check-reset-xprop: $(RESET_NETLIST)
	$(CHECK_PYTHON) scripts/checks/reset_xprop.py $(RESET_NETLIST) $(RESET_ARGS) --work $(VERIFY_DIR)/reset_xprop

# EQUIVALENCE
equiv: $(EQUIV_NETLIST)
	$(EQUIV) $(EQUIV_NETLIST) $(EQUIV_STAGES) $(VERIFY_DIR)/equiv $(EQUIV_BUDGET_S) $(VERIFY_THREADS)

# The same netlist against the RTL of an earlier commit (make equiv-release RELEASE=997d72f),
# whose design.json and rtl/ are taken from git into the work folder.
RELEASE ?=
EQUIV_RELEASE_DIR = $(VERIFY_DIR)/equiv-release

equiv-release: $(EQUIV_NETLIST)
	@[ -n "$(RELEASE)" ] || { echo "ERROR equiv-release: no commit given (RELEASE=...)"; exit 2; }
	rm -rf $(EQUIV_RELEASE_DIR)/rtl-$(RELEASE)
	mkdir -p $(EQUIV_RELEASE_DIR)/rtl-$(RELEASE)
	git archive $(RELEASE) design.json rtl | tar -x -C $(EQUIV_RELEASE_DIR)/rtl-$(RELEASE)
	$(EQUIV) $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_RELEASE_DIR) $(EQUIV_BUDGET_S) $(VERIFY_THREADS) \
	    $(EQUIV_RELEASE_DIR)/rtl-$(RELEASE)

# WORKLOAD ACTIVITY
# The bench's workload run on the netlist of a layout stage gives the toggles of every net to
# the power estimate (POWER_ACTIVITY of scripts/flow/stage_power.tcl). ACTIVITY_BUILD may name
# the build of another layout.
ACTIVITY_STAGE ?= cts
ACTIVITY_BUILD ?= $(BUILD)
ACTIVITY_DIR ?= $(VERIFY_DIR)/activity_$(ACTIVITY_STAGE)
ACTIVITY_RUN ?= +test=workload +seed=1 +period_ns=0.87
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: workload-activity
workload-activity:
	mkdir -p $(ACTIVITY_DIR)
	NETLIST_DB=$(ACTIVITY_BUILD)/$(ACTIVITY_STAGE)/fetlar_pfu.odb NETLIST_FILE=$(ACTIVITY_DIR)/netlist.v \
	    $(PNR_RUN) scripts/checks/write_netlist.tcl > $(ACTIVITY_DIR)/netlist.log 2>&1 \
	    || { tail -5 $(ACTIVITY_DIR)/netlist.log; exit 1; }
	$(CHECK_PYTHON) scripts/flow/workload_activity.py $(ACTIVITY_DIR)/netlist.v --bench $(BENCH_FILES) --include tb \
	    --top fetlar_pfu_tb --scope fetlar_pfu_tb/dut --plusargs '$(ACTIVITY_RUN)' \
	    --simulator '$(NETLIST_ACTIVITY_SIM)' --work $(ACTIVITY_DIR) --output $(ACTIVITY_DIR)/activity.tcl

# SELF-TESTS
# Each check must fail on a copy of the build's own netlist with one fault.
define expect_failure
	@output=$$($(1) 2>&1); status=$$?; printf '%s\n' "$$output" | grep -E '^(FAIL|ERROR)' | head -4; \
	if [ $$status -eq 1 ] && printf '%s\n' "$$output" | grep -qF -- '$(2)'; then echo "ok     $(3): exit 1"; \
	else echo "WRONG  $(3): exit $$status, wanted 1 and '$(2)'"; exit 1; fi
endef

SELFTEST_DIR = $(VERIFY_DIR)/selftest

check-netlist-selftest: check-scan-shift-selftest check-reset-xprop-selftest check-equiv-selftest

check-scan-shift-selftest: $(NETLIST)
	mkdir -p $(SELFTEST_DIR)
	$(CHECK_PYTHON) scripts/checks/netlist_fault.py $(NETLIST) $(SELFTEST_DIR)/scan_cut.v --cut-scan 5 500
	$(call expect_failure,$(CHECK_PYTHON) scripts/checks/scan_shift.py $(SELFTEST_DIR)/scan_cut.v \
	    --chain-report $(SCAN_CHAIN_REPORT) --models $(MACRO_MODELS) --simulator '$(NETLIST_SIM)' \
	    --work $(SELFTEST_DIR)/scan_cut --hold rst_n=1 --hold presetn=1,chain 5: 256 unknown,scan_shift cut link)
	$(CHECK_PYTHON) scripts/checks/netlist_fault.py $(NETLIST) $(SELFTEST_DIR)/scan_swap.v --swap-scan 3 4 500
	$(call expect_failure,$(CHECK_PYTHON) scripts/checks/scan_shift.py $(SELFTEST_DIR)/scan_swap.v \
	    --chain-report $(SCAN_CHAIN_REPORT) --models $(MACRO_MODELS) --simulator '$(NETLIST_SIM)' \
	    --work $(SELFTEST_DIR)/scan_swap --hold rst_n=1 --hold presetn=1,chain 3 ends at scan_out[4],scan_shift swapped links)
	$(CHECK_PYTHON) scripts/checks/netlist_fault.py $(NETLIST) $(SELFTEST_DIR)/gate_se_tied.v --tie-low ICG SE
	$(call expect_failure,$(CHECK_PYTHON) scripts/checks/scan_shift.py $(SELFTEST_DIR)/gate_se_tied.v \
	    --chain-report $(SCAN_CHAIN_REPORT) --models $(MACRO_MODELS) --simulator '$(NETLIST_SIM)' \
	    --work $(SELFTEST_DIR)/gate_se_tied --hold rst_n=1 --hold presetn=1,chain 0: 256 unknown,scan_shift clock gates shut in shift)

check-reset-xprop-selftest: $(SYNTH_NETLIST)
	mkdir -p $(SELFTEST_DIR)
	$(CHECK_PYTHON) scripts/checks/netlist_fault.py $(SYNTH_NETLIST) $(SELFTEST_DIR)/reset_cut.v \
	    --cut-pin '\u_core_reset_sync.u_second' QN
	$(call expect_failure,$(CHECK_PYTHON) scripts/checks/reset_xprop.py $(SELFTEST_DIR)/reset_cut.v $(RESET_ARGS) \
	    --work $(SELFTEST_DIR)/reset_cut,FAIL reset_xprop: unknown after reset: l1_fill_ready,reset_xprop cut core reset)

check-equiv-selftest: $(SYNTH_NETLIST)
	mkdir -p $(SELFTEST_DIR)
	$(CHECK_PYTHON) scripts/checks/netlist_fault.py $(SYNTH_NETLIST) $(SELFTEST_DIR)/equiv_inverted.v --invert-port leaf_ready
	$(call expect_failure,$(EQUIV) $(SELFTEST_DIR)/equiv_inverted.v $(EQUIV_STAGES) $(SELFTEST_DIR)/equiv \
	    $(EQUIV_BUDGET_S) $(VERIFY_THREADS),FAIL equiv: not equivalent,equiv inverted leaf_ready)

endif
