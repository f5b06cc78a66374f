# ==============================================================
# sim_gate.mk
# Simulator command for the netlist benches
# ==============================================================

POPPY ?= poppy

# Netlists carry no timescale of their own; flops start from random
# values, so no check may lean on a zero start
GATE_VERILATE := $(POPPY) verilate --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps \
                 --x-initial unique --x-assign unique
GATE_RUN_ARGS := +verilator+rand+reset+2
