read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# The first scan flop by name whose scan input comes straight from another flop is cut out of
# its chain, with SI back on its own output as before stitching.
set candidates {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" && [$iterm getInst] ne $inst} {
      lappend candidates [list [$inst getName] $inst]
    }
  }
}
if {![llength $candidates]} {
  error "no stitched scan flop"
}
set inst [lindex [lsort -index 0 $candidates] 0 1]
set si [$inst findITerm SI]
$si disconnect
$si connect [[$inst findITerm QN] getNet]
puts "cut [$inst getName] out of its chain"
write_db $::env(CHECK_OUTPUT)
