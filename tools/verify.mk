# NETLIST SIMULATION
# Poppy in four states, from X, with the cell models' specify blocks off. The
# scripts fill in the file list and the bench top.
POPPY ?= poppy
NETLIST_SIM = $(POPPY) sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --seed 1 -nospecify -f {files} --top {top}

# EQUIVALENCE
# eqcheck against the reference that gatesyn writes from the RTL, guided by the
# synthesis stages.
EQUIV = bash tools/equiv.sh

# WORKLOAD ACTIVITY
# The same simulator, writing the toggles of every net of the netlist as SAIF.
NETLIST_ACTIVITY_SIM = $(POPPY) sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --seed 1 -nospecify -f {files} --top {top} --activity {saif} --activity-scope {scope}
