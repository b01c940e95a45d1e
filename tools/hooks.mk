# LAYOUT HOOKS
# The tree, route and final stages and the ECO source these procs for the
# layout program's own commands and options, so that their scripts keep to
# OpenROAD's.
PNR_HOOKS := tools/layout_hooks.tcl
