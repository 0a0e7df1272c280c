read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# register behind rt_valid[0], through buffers and inverters
set inst [driver_of [[$block findBTerm "rt_valid\[0\]"] getNet]]
while {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    error "rt_valid\[0\] comes from [$inst getName], not from a register"
  }
  set inst [driver_of [[$inst findITerm A] getNet]]
}

# eight buffers in series before its clock pin, on its own site
set clock_pin [$inst findITerm CLK]
set net [$clock_pin getNet]
lassign [$inst getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set delay [odb::dbInst_create $block $buffer clock_delay_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set next [odb::dbNet_create $block clock_delay_${stage}_net]
  $next setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $next
  set net $next
}
$clock_pin disconnect
$clock_pin connect $net
puts "[$inst getName] is clocked through eight more buffers"
write_db $::env(CHECK_OUTPUT)
