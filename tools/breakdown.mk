# Synthesis for cells by unit

# $(call synthesize_kept,TOP,FILE_LIST,SDC,OUT,LIBS,LEFS,BLACKBOXES): the
# synthesize macro with every module kept
synthesize_kept = $(subst tools/synth.tcl,tools/synth_kept.tcl,$(call synthesize,$(1),$(2),$(3),$(4),$(5),$(6),$(7)))
