yosys -import
source flow/settings.tcl

set build $design(build)
file mkdir $build
set sources [exec jq -r {.files[]} design.json]
if {[exec jq -r .top design.json] ne $design(name)} {
  error "design.json names another top than $design(name)"
}

# abc writes its scratch files under TMPDIR, which may be small or shared
set ::env(TMPDIR) [file normalize $build/tmp]
file mkdir $::env(TMPDIR)

# LVT and RVT at SS, SLVT kept for timing repair; flops and ties in the first
set flavors {L R}
set primary [lindex $flavors 0]
set libs {}
foreach lib $kit(libs_SS) {
  if {[regexp {_(L|R|SL)VT_} [file tail $lib] -> flavor] && $flavor in $flavors} {
    lappend libs $lib
  }
}
if {[llength $libs] != 5 * [llength $flavors]} {
  error "expected five SS libraries for each of $flavors, found [llength $libs]"
}
set flop_lib [lsearch -inline -glob $libs *SEQ_${primary}VT*]

read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_liberty -overwrite -setattr liberty_cell -lib $kit(macro_lib)
read_slang --top $design(name) --keep-hierarchy --ignore-assertions -G QUEUE_DEPTH=$design(queue_depth) {*}$sources
setattr -unset init
hierarchy -check -top $design(name)

# generic gates, one module per instance, so that registers are named inside their unit
synth -top $design(name) -noabc -extra-map [file dirname $kit(dir)]/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire t:\$_*DFF*
flatten
delete t:\$scopeinfo
opt -purge
yosys rename -wire t:\$_*DFF*

set dont_use {}
foreach pattern [concat $synthesis(dont_use) DHL* DLL*] {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# map for delay
# abc maps for the least delay with its classic mapper, then buffers and sizes. Given a delay
# target instead, it recovers area against its own delay model, which has no wires, and left
# the lanes and the reorder read loop 170 ps short of the core period at SS.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $constraints "set_load 3.898"
close $constraints
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}
abc {*}$liberty {*}$dont_use -dont_use DFF* -constr $build/abc.constr -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
splitnets
opt_clean -purge

# ties and buffers between ports
hilomap -singleton -hicell {*}$kit(tie_high) -locell {*}$kit(tie_low)
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
opt_clean -purge

tee -o $build/1_synth.check check -assert -mapped
set registers "$design(name)/t:DFF* $design(name)/t:DHL* %u $design(name)/t:DLL* %u"
foreach flop $synthesis(flops) {
  append registers " $design(name)/t:${flop}_ASAP7_75t_* %d"
}
select -assert-none {*}$registers
tee -o $build/1_synth.stat stat {*}$liberty -liberty $kit(macro_lib)
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# cell count by unit
proc selected {args} {
  set listed [string trim [tee -q -s result.string select -list {*}$args]]
  if {$listed eq ""} {
    return {}
  }
  return [split $listed "\n"]
}

set top $design(name)
set units {}
foreach cell [selected $top/c:*.*] {
  if {[regexp {^[^/]*/([^$.][^.]*)\.} $cell -> unit] && $unit ni $units} {
    lappend units $unit
  }
}
set units [lsort -dictionary $units]

# A unit owns its registers, macros and clock gates and the logic in their input cones.
# Logic in the cones of several units is counted apart as shared.
set stop_types $kit(macro)
foreach flavor $flavors {
  foreach flop $synthesis(flops) {
    lappend stop_types ${flop}_ASAP7_75t_$flavor
  }
}
set stop_rule "-[join $stop_types ,]\[QN,rdata_out\]"
set owner [dict create]
foreach unit $units {
  set pattern [string map {[ \\[ ] \\]} $unit]
  foreach cell [selected $top/c:$pattern.* %ci*:$stop_rule $top/c:* %i $top/t:$kit(macro) %d] {
    dict lappend owner $cell $unit
  }
}
set counts [dict create]
foreach cell [selected $top/c:* $top/t:$kit(macro) %d] {
  if {![dict exists $owner $cell]} {
    dict incr counts $top
  } elseif {[llength [dict get $owner $cell]] > 1} {
    dict incr counts shared
  } else {
    dict incr counts [lindex [dict get $owner $cell] 0]
  }
}

set report [open $build/1_synth.units w]
puts $report [format "%-24s %8s %8s %8s" unit cells flops macros]
foreach unit [concat $units $top shared] {
  if {$unit eq "shared"} {
    set flops 0
    set macros 0
  } elseif {$unit eq $top} {
    set flops [llength [selected $top/t:DFFHQNx* $top/c:*.* %d]]
    set macros 0
  } else {
    set pattern [string map {[ \\[ ] \\]} $unit]
    set flops [llength [selected $top/c:$pattern.* $top/t:DFFHQNx* %i]]
    set macros [llength [selected $top/c:$pattern.* $top/t:$kit(macro) %i]]
  }
  set count [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
  puts $report [format "%-24s %8d %8d %8d" $unit $count $flops $macros]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set buffers [llength [selected $top/t:BUFx* $top/t:TIE* %u]]
puts $report [format "%-24s %8d %8d %8d" total $total [llength [selected $top/t:DFFHQNx*]] [llength [selected $top/t:$kit(macro)]]]
puts $report [format "%-24s %8d" "without buffers and ties" [expr {$total - $buffers}]]

# threshold voltage mix, macros aside
puts $report ""
foreach {flavor suffix} {LVT _L RVT _R SLVT _SL} {
  set share($flavor) [expr {double([llength [selected $top/t:*_ASAP7_75t$suffix]]) / $total}]
  puts $report [format "%-5s %6.1f%%" $flavor [expr {100 * $share($flavor)}]]
}
close $report
if {$share(SLVT) > $synthesis(slvt_share)} {
  error "SLVT is [format %.1f [expr {100 * $share(SLVT)}]]% of the cells"
}
