# Four-state simulation with Poppy, compiled and run in one step.
POPPY ?= poppy
FOUR_STATE_SIM = $(POPPY) sim --threads 1 --build-threads 1 --seed 1

# The same run with a dump of every signal and array, for the power table's load rates:
# $(call dump_sim,FILE LIST,TOP,DUMP FILE,PLUSARGS)
dump_sim = $(FOUR_STATE_SIM) -f $(1) --top $(2) -vcd $(3) +vcd_arrays $(4)
