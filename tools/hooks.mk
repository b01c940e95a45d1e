# LAYOUT HOOKS
# The route and final stages source these procs for the commands that are the
# layout program's own, so that their scripts keep to OpenROAD's commands.
PNR_HOOKS := tools/layout_hooks.tcl
