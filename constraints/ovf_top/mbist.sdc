# Top level: memory BIST at the core clock

# BIST runs at the functional clocks with test_mode and scan_en low, so this
# mode takes the functional constraints unchanged. The line buffers' Liberty
# checks the BIST pins against A_BIST_CLK and B_BIST_CLK and the functional
# pins against A_CLK and B_CLK whatever A_BIST_EN and B_BIST_EN are, and has no
# arc on the two enables, so the timer sees no difference between the modes.
source [file join [file dirname [info script]] func.sdc]
