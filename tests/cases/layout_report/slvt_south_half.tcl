# expect: slvt_share
# Every LVT and RVT cell in the south half of the core swapped to its SLVT twin, as a timing repair over the
# arbiter band with SLVT allowed everywhere would leave them. Writes CASE_OUTPUT from CASE_SOURCE (placed or later).

read_db $::env(CASE_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

set swapped 0
foreach inst [$block getInsts] {
  if {[lindex [$inst getLocation] 1] >= $middle} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base vt]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
  set twin [$db findMaster ${base}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {!$swapped} {
  error "no cell to swap in $::env(CASE_SOURCE)"
}

write_db $::env(CASE_OUTPUT)
puts "SLVT south half: $swapped cells swapped, written to $::env(CASE_OUTPUT)"
