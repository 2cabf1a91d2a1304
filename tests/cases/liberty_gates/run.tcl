# make liberty-gates-cases: gates_open_copy on one case file; exit 0 when the copy is written with
# exactly the clock arc conditions taken out (and the internal power conditions kept), 1 when it stops
set gates_open_proc_only 1
source [file join [file dirname [info script]] .. .. .. flow tcl liberty_gates_open.tcl]
set case [lindex $argv 0]
set folder [lindex $argv 1]
if {[catch {gates_open_copy $case $folder} copy]} {
  puts "stopped: $copy"
  exit 1
}
set handle [open $copy r]
set text [read $handle]
close $handle
set left [regexp -all {when : "\(ENA\) \+ \(!ENA \* SE\)"} $text]
if {$left != 1} {
  puts "copy $copy keeps $left conditions, expected 1 (the internal power group's)"
  exit 2
}
puts "copy written: $copy"
exit 0
