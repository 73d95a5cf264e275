# POWER TABLE
# Run from the project root, included by the top Makefile: make power-table POWER_DIR=build/signoff/full/power

POWER_PYTHON ?= python3
POWER_DIR ?= build/signoff/full/power
POWER_ACTIVITY ?= $(POWER_DIR)/../activity/activity.tcl
POWER_NETLIST ?= build/fetlar_pfu/final/fetlar_pfu.v
POWER_OUT ?= build/power
POWER_TEST ?= workload
POWER_SEED ?= 1
POWER_DUMP = $(POWER_OUT)/$(POWER_TEST).vcd
POWER_BENCH_INPUTS = $(RTL_FILES) $(wildcard models/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*.svh)

.PHONY: power-table

power-table: $(POWER_OUT)/registers_rates.csv
	@cat $(POWER_OUT)/rates.log

# TABLES OF THE POWER RUN
$(POWER_OUT)/registers.csv: $(POWER_DIR)/instances.tsv $(POWER_ACTIVITY) $(POWER_NETLIST) scripts/power/power_table.py
	mkdir -p $(POWER_OUT)
	$(POWER_PYTHON) scripts/power/power_table.py $(POWER_DIR) --activity $(POWER_ACTIVITY) --netlist $(POWER_NETLIST) \
	    --out $(POWER_OUT)

# DUMP OF THE BENCH RUN
# The four-state simulator with the kit's cell models, as in make -f mk/sim.mk sim-four-state-run.
$(POWER_DUMP): $(POWER_BENCH_INPUTS) tools/sim.mk
	mkdir -p $(POWER_OUT)
	printf "%s\n" -Itb $(SIM_RTL) $(addprefix -v ,$(SIM_CELLS)) $(SIM_BENCH) > $(POWER_OUT)/bench.f
	$(call dump_sim,$(POWER_OUT)/bench.f,fetlar_pfu_tb,$@.new,+test=$(POWER_TEST) +seed=$(POWER_SEED) \
	    +period_ns=$(SIM_PERIOD_NS)) > $(POWER_OUT)/$(POWER_TEST).log 2> $(POWER_OUT)/$(POWER_TEST).err \
	    || { tail -5 $(POWER_OUT)/$(POWER_TEST).log $(POWER_OUT)/$(POWER_TEST).err; exit 1; }
	@[ "$$(tail -n 1 $(POWER_OUT)/$(POWER_TEST).log)" = "BENCH PASS" ] || { tail -5 $(POWER_OUT)/$(POWER_TEST).log; exit 1; }
	mv $@.new $@

# LOAD RATES
$(POWER_OUT)/registers_rates.csv: $(POWER_OUT)/registers.csv $(POWER_DUMP) scripts/power/load_rates.py \
	    scripts/power/enables.tsv
	$(POWER_PYTHON) scripts/power/load_rates.py $(POWER_OUT) --dump $(POWER_DUMP) --rtl $(RTL_FILES) \
	    --enables scripts/power/enables.tsv --out $@ > $(POWER_OUT)/rates.log
