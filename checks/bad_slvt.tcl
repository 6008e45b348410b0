# Engine database with cells moved to SLVT

# Writes a copy of the engine's database in which every second LVT logic
# cell takes its SLVT twin, so that the Vt check can be shown to fail.
# The copy goes under build/ and is never committed. Spare and revision
# cells are do-not-touch, which the database refuses to swap, so they keep
# their masters.
read_db $::env(DESIGN)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $base] || [$inst isDoNotTouch]} {
    continue
  }
  incr index
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$index % 2 == 0 && $twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "bad_slvt: $swapped cells moved to SLVT"
write_db $::env(OUTPUT)
puts "bad_slvt: wrote $::env(OUTPUT)"
