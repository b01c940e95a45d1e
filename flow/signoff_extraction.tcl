# SIGN-OFF'S EXTRACTION
# The routed layout is written out and extracted by OpenROAD at each corner, as the final stage
# and sign-off extract it, and each corner's SPEF is read back. The caller sets results and
# flow_dir.
proc read_final_extraction {name} {
  global results flow_dir
  write_def $results/$name.def
  set ::env(EXTRACT_DEF) $results/$name.def
  set ::env(FINAL_SPEFS) [list slow $results/${name}_slow.spef fast $results/${name}_fast.spef]
  foreach corner {slow fast} {
    set ::env(FINAL_CORNER) $corner
    exec {*}$::env(PNR_EXTRACT) $flow_dir/extract.tcl > $results/${name}_$corner.log 2>@1
    read_spef -corner $corner [dict get $::env(FINAL_SPEFS) $corner]
  }
}
