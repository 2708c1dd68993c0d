# Tools of the flow
# Synthesis, place and route, simulation and equivalence are named here alone,
# so that the Makefile and the flow speak of the steps, not of the tools.

SYNTH_EXE := gatesyn
PNR_EXE   := $(shell command -v laypnr)
SIM_EXE   := poppy
EQUIV_EXE := eqcheck

TOOL_FILES = tools/tools.mk tools/synth.tcl tools/equivalence.py

include tools/sim.mk

# Synthesis reads SDC files only below their own folder and those named here,
# and the constraints source /opt/signoff/sdc.tcl.
SYNTH_SDC_DIRS = /opt/signoff

# $(call synthesize,TOP,FILE_LIST,SDC,OUT,LIBS,LEFS,BLACKBOXES)
synthesize = mkdir -p $(4); \
  SYNTH_TOP=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
  SYNTH_LIBS="$(5)" SYNTH_LEFS="$(6)" SYNTH_BLACKBOXES="$(7)" \
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" SYNTH_THREADS=$(THREADS) \
  $(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }; \
  grep -h "FLOW-040\|PROOF-001" $(4)/synth.log

# $(call layout,SCRIPT,LOG): a layout script in a session of its own
layout = $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# $(call prove,TOP,FILE_LIST,NETLIST,STAGES,LIBS,CLOCKS,CONSTANTS,REMOVED_PORTS,WORK)
prove = python3 tools/equivalence.py --top $(1) --file-list $(2) --netlist $(3) --stages $(4) \
  $(addprefix --lib ,$(5)) $(addprefix --clock ,$(6)) $(addprefix --constant ,$(7)) \
  $(addprefix --remove-port ,$(8)) --work $(9) --threads $(THREADS)
