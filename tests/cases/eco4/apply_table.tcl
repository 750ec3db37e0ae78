read_db $::env(ECO_FROM)
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

# rows of the table
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set rows [exec $python [file join [file dirname [info script]] .. .. .. scripts eco_table.py] $::env(ECO_TABLE)]
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}

# Each pin leaves its net and joins the row's, which is made when it is a new eco4_ net. The
# dont_touch marks of the spares and tie nets are lifted while a pin moves.
foreach line [split $rows \n] {
  lassign [split $line \t] instance pin from_net to_net
  if {![dict exists $insts $instance]} {
    error "no $instance in $::env(ECO_FROM)"
  }
  set inst [dict get $insts $instance]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$instance has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [plain [$old getName]]}]
  if {$old_name ne $from_net} {
    error "$instance pin $pin is on '$old_name', not on '$from_net'"
  }
  if {![dict exists $nets $to_net]} {
    if {![string match eco4_* $to_net]} {
      error "no net $to_net in $::env(ECO_FROM)"
    }
    dict set nets $to_net [odb::dbNet_create $block $to_net]
  }
  set new [dict get $nets $to_net]
  set held [list [$inst isDoNotTouch] [$new isDoNotTouch]]
  $inst setDoNotTouch 0
  $new setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $new
  $inst setDoNotTouch [lindex $held 0]
  $new setDoNotTouch [lindex $held 1]
  puts "$instance pin $pin moved from '$from_net' to $to_net"
}

write_db $::env(ECO_TO)
