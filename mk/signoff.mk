# SIGN-OFF
# make signoff builds every stage to the hand-off views, runs the sign-off
# command on the final layout and then the project's own checks, and fails if
# either failed. A whole run takes over 40 minutes and about 21 GB at 4 jobs.

SIGNOFF_CONFIG = signoff/fetlar_pfu.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT ?= build/signoff/full

# MACRO VIEWS
# The limits add each macro's power from the requirements per instance, and the
# kit's views of these fake macros bring 5 to 7 mW each of their own, so
# sign-off reads copies of them without power groups.
MACRO_VIEWS = build/views/macros
MACRO_VIEW_SOURCES = $(foreach macro,fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64,\
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: signoff macro-views

macro-views:
	@python3 scripts/flow/macro_power_views.py $(MACRO_VIEWS) $(MACRO_VIEW_SOURCES)

signoff: views macro-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory checks check-routed-result check-scan-shift check-reset-xprop equiv || status=1; \
	exit $$status
