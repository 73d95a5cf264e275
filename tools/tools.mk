# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)

# PLACE AND ROUTE
PNR ?= laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -n 1)
PNR_RUN = $(PNR) -no_splash -exit

# Congestion lines of the router's log, for the placement summary.
PNR_CONGESTION = sed -n -e '/GRT-0096/,/^Total/p' -e '/GRT-\(0115\|9012\|9011\)/p'

# Late paths of the placed design by unit, from the tool's own path report.
export PLACE_PATH_REPORT := $(CURDIR)/tools/place_paths.tcl

# Routing layers of chosen nets, which OpenROAD's commands cannot set.
export PLACE_NET_LAYERS := $(CURDIR)/tools/net_layers.tcl

# Clock trees with the tool's bound on skew.
export CLOCK_TREE_SCRIPT := $(CURDIR)/tools/clock_tree.tcl

# The price of area against period for the repair on global routes.
export REPAIR_PRICES_SCRIPT := $(CURDIR)/tools/repair_prices.tcl

# PICTURES
VIEWER ?= openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit
