source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/backend_report.tcl

set results $::env(PNR_RESULTS)
set reports $::env(PNR_REPORTS)
set_thread_count $::env(PNR_THREADS)

# READ DESIGN
# The limits are counted with the run-time SRAM views. The kit's views hold the address pins to
# 40 ps, which sign-off replaces by the SDC's limit for the pins that it lists.
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $sram_libs] { read_liberty -corner fast $lib }
read_db $results/5_final.odb
read_sdc $::env(PNR_FUNC_SDC)
set_propagated_clock [all_clocks]
dict for {corner spef} $::env(FINAL_SPEFS) {
  read_spef -corner $corner $spef
}

# LIMITS
set summary [open $reports/5_final.txt a]
report_limit_violations $summary "final, extracted as sign-off extracts" $reports/5_final_limits.rpt
close $summary
