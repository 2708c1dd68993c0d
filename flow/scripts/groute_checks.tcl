# Figures on the global routes
set ::env(FIGURES_FILE) $::env(REPORTS_DIR)/figures_grt.txt
source [file join [file dirname [info script]] report_figures.tcl]
