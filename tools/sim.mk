# Four-state simulation with Poppy, compiled and run in one step.
POPPY ?= poppy
FOUR_STATE_SIM = $(POPPY) sim --threads 1 --build-threads 1 --seed 1
