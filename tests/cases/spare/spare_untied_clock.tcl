read_db $::env(BAD_FROM)
set block [ord::get_db_block]

# spare_0_ff0 clocked from the leaf net of its nearest register, as an ECO would join it, but on no chain
set flop [$block findInst spare_0_ff0]
if {$flop eq "NULL"} {
  error "no spare_0_ff0 in $::env(BAD_FROM)"
}
set box [$flop getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set leaf NULL
set best 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]
      || [string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set other [$inst getBBox]
  set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
  if {$leaf eq "NULL" || $distance < $best} {
    set best $distance
    set leaf [[$inst findITerm CLK] getNet]
  }
}
if {$leaf eq "NULL"} {
  error "no register with a clock net in $::env(BAD_FROM)"
}

set pin [$flop findITerm CLK]
set tie [$pin getNet]
set held [list [$tie isDoNotTouch] [$leaf isDoNotTouch]]
$tie setDoNotTouch 0
$leaf setDoNotTouch 0
$flop setDoNotTouch 0
$pin disconnect
$pin connect $leaf
$flop setDoNotTouch 1
$tie setDoNotTouch [lindex $held 0]
$leaf setDoNotTouch [lindex $held 1]
puts "spare_0_ff0 CLK moved from [$tie getName] to [$leaf getName]"

write_db $::env(BAD_TO)
