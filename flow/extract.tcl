source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl

set results $::env(PNR_RESULTS)
set corner $::env(FINAL_CORNER)

# READ LAYOUT
foreach lef [concat $tech_lef $cell_lef $::env(PNR_SRAM_LEFS)] { read_lef $lef }
read_def [expr {[info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : "$results/5_final.def"}]

# EXTRACTION
# The cuts get the kit's resistances, as in sign-off's extraction. The platform's LEF leaves them
# at zero.
set via_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}   ;# ohms a cut
dict for {layer ohms} $via_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules [dict get [dict create slow $rcx_rules fast $rcx_rules_fast] $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef [dict get $::env(FINAL_SPEFS) $corner]
