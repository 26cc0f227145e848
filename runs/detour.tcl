# Routed length against pin span for the long signal nets of a routed database
# Usage: DB=build/giau_gre_eco/6_final.odb openroad -exit -no_init runs/detour.tcl
# For every signal net whose pins span 30 um or more (half-perimeter of the pins' box), sums the
# lengths of its wire's segments (vias left out) and prints how many are routed over twice and
# over three times their span, with the ten largest ratios (ratio, net, span um, routed um).
read_db $::env(DB)
set block [ord::get_db_block]
set path [odb::dbWirePath]; set ps [odb::dbWirePathShape]
set rows {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set w [$net getWire]
  if {$w eq "NULL"} continue
  set xs {}; set ys {}
  foreach t [$net getITerms] { lassign [$t getAvgXY] f x y; if {$f} { lappend xs $x; lappend ys $y } }
  foreach b [$net getBTerms] { set bb [$b getBBox]; lappend xs [expr {([$bb xMin]+[$bb xMax])/2}]; lappend ys [expr {([$bb yMin]+[$bb yMax])/2}] }
  if {[llength $xs] < 2} continue
  set hp [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
  if {$hp < 30} continue
  set len 0
  set it [odb::dbWirePathItr]; $it begin $w
  while {[$it getNextPath $path]} { while {[$it getNextShape $ps]} { set sh [$ps cget -shape]; if {![$sh isVia]} { incr len [expr {max([$sh getDX],[$sh getDY])}] } } }
  lappend rows [list [$net getName] $hp [expr {$len/1000.0}]]
}
set n2 0; set n3 0
foreach r $rows { lassign $r n h l; if {$l > 2*$h} {incr n2}; if {$l > 3*$h} {incr n3} }
puts "DETOUR nets with HPWL >= 30 um: [llength $rows]; routed over 2x HPWL: $n2; over 3x: $n3"
foreach r [lrange [lsort -real -decreasing -index 0 [lmap r $rows {list [expr {[lindex $r 2]/[lindex $r 1]}] {*}$r}]] 0 9] { puts "DETOUR [format %.2f [lindex $r 0]] [lrange $r 1 end]" }
