# Simulator of the reset and BIST checks

# Each run is bounded, and a run stopped by the bound exits with 124.
SIM_TIMEOUT ?= 900

# $(call simulate,TOP,SOURCES,MODELS,PLUSARGS,LOG): compile and run in four
# states. The kit's cell and SRAM models go in as libraries, with their
# functional views and without specify blocks, so a netlist runs in zero delay.
simulate = timeout $(SIM_TIMEOUT) $(SIM_EXE) sim --threads $(THREADS) --timescale 1ns/1ps \
  -nospecify +define+FUNCTIONAL $(addprefix -v ,$(3)) $(2) --top $(1) $(4) > $(5) 2>&1
