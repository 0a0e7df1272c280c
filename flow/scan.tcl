source flow/settings.tcl

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
  read_lef $lef
}
read_lef $kit(macro_lef)
foreach lib $kit(libs_SS) {
  read_liberty $lib
}
read_liberty $kit(macro_lib)
read_verilog $design(build)/1_synth.v
link_design $design(name)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm $scan(enable)]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "no port $scan(enable) with a net"
}
set enable_net [$scan_port getNet]

# swap every flop for its scan twin
# The instance keeps its name and its D, CLK and QN nets. SI is tied to the flop's own output
# until the chains are stitched after placement.
set twins [dict create {*}$scan(flops)]
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z0-9]*x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> flop flavor]} {
    continue
  }
  if {![dict exists $twins $flop]} {
    error "[$inst getName]: $master has no scan twin"
  }
  set twin [$db findMaster [dict get $twins $flop]_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "no master [dict get $twins $flop]_ASAP7_75t_$flavor"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "$name: $pin is unconnected"
    }
    lappend nets $pin $net
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  dict incr swapped [$twin getName]
}

set total 0
dict for {master count} $swapped {
  puts [format "%-24s %6d" $master $count]
  incr total $count
}
puts [format "%-24s %6d" "scan flops" $total]
if {$total == 0} {
  error "no flop was swapped"
}

write_db $design(build)/2_scan.odb
