# CONTINUOUS INTEGRATION
# make ci runs every step, even after a failure, and fails if any step failed.
# Coverage joins the function checks from RTL freeze (ed3f19f) on.

CI_JOBS ?= 8
CI_SIGNOFF = signoff/fetlar_pfu.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_STEPS = ci-function ci-check-selftest ci-place ci-early ci-floorplan ci-placed-slack ci-power-sources \
    ci-netlist ci-equiv ci-cts ci-clock-tree ci-route ci-routed-result ci-gds

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=PASS; \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAIL; fi; \
	    echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ $$failed -eq 0 ] || echo "failed steps:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function: macro-views
	signoff run $(CI_SIGNOFF) -j $(CI_JOBS) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function

ci-check-selftest: check-selftest

ci-place:
	$(MAKE) --no-print-directory place

ci-early: macro-views
	signoff run $(CI_SIGNOFF) -j $(CI_JOBS) --early $(CHECK_PLACED_DEF) --out build/signoff/ci-early

ci-floorplan: check-floorplan

ci-placed-slack: check-placed-slack

ci-power-sources: check-power-sources

# Scan shift through every chain and the four-state reset run, on the placed netlist.
ci-netlist:
	$(MAKE) --no-print-directory check-scan-shift check-reset-xprop

# The synthesized and the placed netlist against the RTL.
ci-equiv:
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(VERIFY_DIR)/placed.v

ci-cts:
	$(MAKE) --no-print-directory cts

ci-clock-tree: check-clock-tree

# Detailed routing, the ECO stage and the drop-in ECO, then the last one's slack, router DRC and unrouted nets
# against the pending list.
ci-route:
	$(MAKE) --no-print-directory route eco dropin

# The clock skew again after the drop-in ECO, with the routed clock nets.
ci-routed-result:
	$(MAKE) --no-print-directory check-routed-result
	$(MAKE) --no-print-directory check-clock-tree CHECK_CLOCK_STAGE=dropin

# The final stage, the GDS merge and the hand-off views, then the GDS layers.
ci-gds:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory check-gds-layers
