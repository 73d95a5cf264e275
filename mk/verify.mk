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
SCAN_CHAIN_REPORT ?= $(BUILD)/place/scan_chains.rpt

.PHONY: check-scan-shift check-netlist-selftest check-scan-shift-selftest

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

# SELF-TESTS
# Each check must fail on a copy of the build's own netlist with one fault.
define expect_failure
	@output=$$($(1) 2>&1); status=$$?; printf '%s\n' "$$output" | grep -E '^(FAIL|ERROR)' | head -4; \
	if [ $$status -eq 1 ] && printf '%s\n' "$$output" | grep -qF -- '$(2)'; then echo "ok     $(3): exit 1"; \
	else echo "WRONG  $(3): exit $$status, wanted 1 and '$(2)'"; exit 1; fi
endef

SELFTEST_DIR = $(VERIFY_DIR)/selftest

check-netlist-selftest: check-scan-shift-selftest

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

endif
