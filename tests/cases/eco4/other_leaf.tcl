read_db $::env(BAD_FROM)
set block [ord::get_db_block]

# spare_0_ff0 moved to the clock net of the nearest register on another leaf
set flop [$block findInst spare_0_ff0]
if {$flop eq "NULL"} {
  error "no spare_0_ff0 in $::env(BAD_FROM)"
}
set pin [$flop findITerm CLK]
set leaf [$pin getNet]
set box [$flop getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set other NULL
set best 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]
      || [string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || $net eq $leaf} {
    continue
  }
  set place [$inst getBBox]
  set distance [expr {abs(([$place xMin] + [$place xMax]) / 2 - $x) + abs(([$place yMin] + [$place yMax]) / 2 - $y)}]
  if {$other eq "NULL" || $distance < $best} {
    set best $distance
    set other $net
  }
}
if {$other eq "NULL"} {
  error "no register on another clock net in $::env(BAD_FROM)"
}

set held [list [$flop isDoNotTouch] [$leaf isDoNotTouch] [$other isDoNotTouch]]
$flop setDoNotTouch 0
$leaf setDoNotTouch 0
$other setDoNotTouch 0
$pin disconnect
$pin connect $other
$flop setDoNotTouch [lindex $held 0]
$leaf setDoNotTouch [lindex $held 1]
$other setDoNotTouch [lindex $held 2]
puts "spare_0_ff0 CLK moved from [$leaf getName] to [$other getName]"

write_db $::env(BAD_TO)
