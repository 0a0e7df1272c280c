source flow/settings.tcl

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
  read_lef $lef
}
read_lef $kit(macro_lef)
read_verilog $::env(CHECK_NETLIST)
link_design $design(name)
set block [ord::get_db_block]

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

# The register holds its own state through an inverter, so that nothing resets it.
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] reset_loss_hold]
set held [odb::dbNet_create $block reset_loss_held]
[$inverter findITerm A] connect [[$inst findITerm QN] getNet]
[$inverter findITerm Y] connect $held
set d [$inst findITerm D]
$d disconnect
$d connect $held
puts "[$inst getName] no longer takes its reset"
write_verilog $::env(CHECK_OUTPUT)
