source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_common.tcl
source [file dirname [info script]]/backend_settings.tcl

set_thread_count $::env(VIEWS_THREADS)
set name $::env(VIEWS_NAME)
set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)

# CORNER
# Each session loads one corner, because with several loaded the fast model takes the slow corner's
# clock-to-output and hides hold misses at the chip level. The SRAMs' typical view serves every corner.
set typical_libs [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib]
set rcx_rules_typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set cell_libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
set rules [dict get [dict create slow $rcx_rules typical $rcx_rules_typical fast $rcx_rules_fast] $corner]

foreach lib [concat $cell_libs $sram_libs] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# CONSTRAINTS WITHOUT DRIVERS
# The model would count each input's driving cell into its arcs, and the chip's own driver then
# counts again. set_driving_cell is turned off while the SDC is read, also in files it sources.
rename set_driving_cell set_driving_cell_unused
set drivers_left_out 0
proc set_driving_cell {args} {
  incr ::drivers_left_out
}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell ""
rename set_driving_cell_unused set_driving_cell
puts "set_driving_cell lines left out: $drivers_left_out"
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# PARASITICS
# The SPEF keeps the coupling capacitances, and the model is timed on the SPEF as written.
extract_parasitics -ext_model_file $rules
write_spef $out/${name}_$corner.spef
read_spef $out/${name}_$corner.spef

# TIMING MODEL
report_checks -path_delay min_max -group_path_count 1 -digits 3 -format end
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
drop_generator_line $out/${name}_$corner.lib
