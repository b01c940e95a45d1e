source [file dirname [info script]]/../flow/settings.tcl

set_thread_count $::env(ECO_THREADS)

# READ LAYOUT
define_corners slow
foreach lib [concat $slow_libs $sram_libs] {
  read_liberty -corner slow $lib
}
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)

# BIN OUTPUT PATHS
# The launching register's clock pin and every pin of each output's worst
# setup path are written with their late arrival.
set out [open $::env(ECO_ARRIVALS) w]
foreach port [get_ports {bin_valid bin_data* bin_rel* bin_stream* bin_index*}] {
  set ends [find_timing_paths -to $port -path_delay max -scenes slow -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no timed path to [get_full_name $port]"
  }
  set path_end [lindex $ends 0]
  set register [get_cells -of_objects [get_property $path_end startpoint]]
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin is_register_clock]} {
      puts $out [format "%s %.4f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    puts $out [format "%s %.4f" [get_full_name $pin] [get_property $point arrival]]
  }
}
close $out
