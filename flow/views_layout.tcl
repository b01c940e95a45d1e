source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_common.tcl
source [file dirname [info script]]/backend_settings.tcl

set_thread_count $::env(VIEWS_THREADS)
set name $::env(VIEWS_NAME)
set out $::env(VIEWS_OUT)

read_db $::env(VIEWS_DB)

# ABSTRACT
# Every layer that the block uses is blocked over the whole die. The chip may not route across
# the block on met1 to met4, and its met5 straps meet the block's own straps only at the supply pins.
write_abstract_lef -bloat_occupied_layers $out/$name.lef
drop_generator_line $out/$name.lef
write_def $out/$name.def

# NETLISTS
# The plain netlist leaves out decap and fill cells, which have no function. The netlist with
# supplies keeps the decap cells, whose devices LVS counts, and leaves out only the fill cells.
write_verilog -remove_cells [concat $decap_cells $fill_cells] $out/$name.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/${name}_pg.v
