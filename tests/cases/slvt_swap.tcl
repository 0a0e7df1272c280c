read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# every third logic cell to its SLVT twin
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $name -> function] || [regexp {^(TAPCELL|FILLER|DECAP)} $function]} {
    continue
  }
  if {[incr index] % 3} {
    continue
  }
  set twin [$db findMaster ${function}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(CHECK_OUTPUT)
