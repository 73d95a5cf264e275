# SIMULATION OF THE TOP-LEVEL BENCH
# Run from the project root, alone (make -f mk/sim.mk sim) or included by the top Makefile.

include tools/sim.mk

SIM_DIR ?= build/tb
SIM_THREADS ?= 2
SIM_PERIOD_NS ?= 0.87
SIM_RTL ?= rtl/pfu_pkg.sv $(filter-out rtl/pfu_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.sv))
SIM_BENCH = tb/pfu_reference_model.sv tb/fetlar_pfu_tb.sv
FLOW_HOME ?= /opt/orfs/flow
SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# The Verilator build takes models of the cells' Liberty functions (see the file's header).
SIM_VERILATOR_CELLS ?= tb/cell_models.sv
SIM_BENCH_INCLUDES = $(sort $(wildcard tb/*.svh))
SIM_BINARY = $(SIM_DIR)/verilator/Vfetlar_pfu_tb

# RUNS: test name and seed, the same list as the bench entry of design.json. A run may chain
# tests with commas, because the sign-off bench takes twelve runs at most.
SIM_RUNS = workload:1 random:3 phases,tag_bits:1 collisions,line_pairs,stream_order:2 full,enable_stall:1 throttle,levels,distance_zero,stale_partner:1 \
           reset_mid:4 reset_min:5 apb,apb_core_reset:1 node_return,review:1 bad_leaf,level_steps:6 fill_hammer,claim_race,claim_write,fill_repeat:1

.PHONY: sim sim-build sim-run sim-four-state sim-four-state-selftest sim-four-state-run

# VERILATOR BUILD
sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_RTL) $(SIM_BENCH) $(SIM_BENCH_INCLUDES) $(SIM_VERILATOR_CELLS)
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module fetlar_pfu_tb -Itb --Mdir $(SIM_DIR)/verilator -o Vfetlar_pfu_tb \
	    $(SIM_RTL) $(SIM_BENCH) $(addprefix -v ,$(SIM_VERILATOR_CELLS)) > $(SIM_DIR)/verilator_build.log 2>&1 \
	    || { tail -30 $(SIM_DIR)/verilator_build.log; exit 1; }

# ALL RUNS, WITH A PASS OR FAIL LINE AND THE WALL TIME OF EACH
sim: $(SIM_BINARY)
	mkdir -p $(SIM_DIR)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	    test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_DIR)/logs/$$test.log; \
	    start=$$(date +%s.%N); \
	    timeout 120 $(SIM_BINARY) +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	        printf "PASS  %-12s seed %-3s %6.2f s\n" $$test $$seed $$seconds; \
	    else \
	        printf "FAIL  %-12s seed %-3s %6.2f s  (%s)\n" $$test $$seed $$seconds "$$(grep -m1 'BENCH FAIL\|%Error' $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	printf "total %.2f s\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	grep -h "^FIGURE" $(SIM_DIR)/logs/*.log; \
	[ $$failed -eq 0 ]

# ONE RUN: make -f mk/sim.mk sim-run TEST=collisions SEED=2
TEST ?= workload
SEED ?= 1
sim-run: $(SIM_BINARY)
	mkdir -p $(SIM_DIR)/logs
	$(SIM_BINARY) +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD_NS) | tee $(SIM_DIR)/logs/$(TEST).log
	@[ "$$(grep -v "^- " $(SIM_DIR)/logs/$(TEST).log | tail -n 1)" = "BENCH PASS" ]

# FOUR-STATE RUN FROM X: NO CONTROL OUTPUT UNKNOWN ONCE THE RESETS HAVE ACTED
SIM_FOUR_STATE_DIR = $(SIM_DIR)/four_state

sim-four-state:
	mkdir -p $(SIM_FOUR_STATE_DIR)
	printf "%s\n" $(SIM_RTL) $(addprefix -v ,$(SIM_CELLS)) tb/fetlar_pfu_xcheck_tb.sv > $(SIM_FOUR_STATE_DIR)/files.f
	$(FOUR_STATE_SIM) -f $(SIM_FOUR_STATE_DIR)/files.f --top fetlar_pfu_xcheck_tb +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_FOUR_STATE_DIR)/run.log 2>&1; status=$$?; tail -n 5 $(SIM_FOUR_STATE_DIR)/run.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_FOUR_STATE_DIR)/run.log)" = "BENCH PASS" ]

# The same run on a copy of the top whose leaf_ready is forced unknown must fail.
sim-four-state-selftest:
	mkdir -p $(SIM_FOUR_STATE_DIR)/bad
	sed 's/^endmodule/    initial force leaf_ready = 1'"'"'bx;\nendmodule/' rtl/fetlar_pfu.sv > $(SIM_FOUR_STATE_DIR)/bad/fetlar_pfu.sv
	if $(MAKE) -f mk/sim.mk sim-four-state SIM_FOUR_STATE_DIR=$(SIM_FOUR_STATE_DIR)/bad \
	        SIM_RTL="$(filter-out rtl/fetlar_pfu.sv,$(SIM_RTL)) $(SIM_FOUR_STATE_DIR)/bad/fetlar_pfu.sv"; then \
	    echo "four-state check passed a top with an unknown leaf_ready"; exit 1; \
	else \
	    grep -q "unknown control output" $(SIM_FOUR_STATE_DIR)/bad/run.log && echo "four-state check failed on the bad top, as it must"; \
	fi

# ONE RUN IN THE FOUR-STATE SIMULATOR: make -f mk/sim.mk sim-four-state-run TEST=apb
sim-four-state-run:
	mkdir -p $(SIM_FOUR_STATE_DIR)
	printf "%s\n" -Itb $(SIM_RTL) $(addprefix -v ,$(SIM_CELLS)) $(SIM_BENCH) > $(SIM_FOUR_STATE_DIR)/bench.f
	$(FOUR_STATE_SIM) -f $(SIM_FOUR_STATE_DIR)/bench.f --top fetlar_pfu_tb +test=$(TEST) +seed=$(SEED) \
	    +period_ns=$(SIM_PERIOD_NS) | tee $(SIM_FOUR_STATE_DIR)/$(TEST).log
	@[ "$$(tail -n 1 $(SIM_FOUR_STATE_DIR)/$(TEST).log)" = "BENCH PASS" ]
