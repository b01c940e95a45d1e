# The writers put their program's name and version on the first line of a LEF, Liberty or SDC.
# The released views leave that line out, so a new version of the program does not change them.
proc drop_generator_line {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  set first [string first "\n" $text]
  if {[string match "*generated-by:*" [string range $text 0 $first]]} {
    set file [open $path w]
    puts -nonewline $file [string range $text [expr {$first + 1}] end]
    close $file
  }
}
