source [file dirname [info script]]/../flow/settings.tcl

foreach lib [concat $slow_libs $sram_libs] {
  read_liberty $lib
}
read_db $::env(BUDGET_DB)
read_sdc $::env(BUDGET_SDC)
write_sdc $::env(BUDGET_WRITTEN)
