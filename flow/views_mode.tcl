source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/views_common.tcl

set_thread_count $::env(VIEWS_THREADS)

# The libraries only resolve the SDC's cell and library names, so the slow corner serves every mode.
foreach lib [concat $slow_libs $sram_libs] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_SDC)
write_sdc -digits 4 $::env(VIEWS_OUT)/$::env(VIEWS_NAME)_$::env(VIEWS_MODE).sdc
drop_generator_line $::env(VIEWS_OUT)/$::env(VIEWS_NAME)_$::env(VIEWS_MODE).sdc
