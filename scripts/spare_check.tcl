source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(SPARE_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "ok: $message"
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc plain {name} {
  string map {\\ {}} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# eco table
# Pins that the table names are checked against its nets, and every other spare pin stays tied or open.
set table [expr {[info exists ::env(SPARE_CHECK_TABLE)] ? $::env(SPARE_CHECK_TABLE) : ""}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set rows [dict create]
if {$table ne ""} {
  if {[catch {exec $python [file join [file dirname [info script]] eco_table.py] $table} text]} {
    puts "FAIL: $text"
    puts "spare_check: FAIL the ECO table $table cannot be read"
    exit 1
  }
  foreach line [split $text \n] {
    lassign [split $line \t] instance pin from_net to_net
    dict set rows $instance $pin [list $from_net $to_net]
  }
}

# cells of one cluster
set cluster_cells {
  inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
  nand0 NAND2xp33_ASAP7_75t_R nand1 NAND2xp33_ASAP7_75t_R nor0 NOR2xp33_ASAP7_75t_R nor1 NOR2xp33_ASAP7_75t_R
  and AND2x2_ASAP7_75t_R or OR2x2_ASAP7_75t_R xor XOR2xp5_ASAP7_75t_R aoi22 AOI22xp33_ASAP7_75t_R
  oai21 OAI21xp33_ASAP7_75t_R ff0 SDFHx1_ASAP7_75t_R ff1 SDFHx1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R
}

# clusters
set clusters [dict create]
set spares {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $inst
  if {![regexp {^spare_(0|[1-9][0-9]*)_([a-z0-9]+)$} $name -> cluster cell] || ![dict exists $cluster_cells $cell]} {
    fail "instance $name ([[$inst getMaster] getName]) is named as a spare but is no cell of a cluster"
    continue
  }
  dict set clusters $cluster $cell $inst
}
set numbers [lsort -integer [dict keys $clusters]]
set count [llength $numbers]
if {$count == 0} {
  fail "no spare cluster in the database"
} elseif {[lindex $numbers end] != $count - 1} {
  set absent {}
  for {set cluster 0} {$cluster < [lindex $numbers end]} {incr cluster} {
    if {![dict exists $clusters $cluster]} {
      lappend absent $cluster
    }
  }
  fail "cluster numbers run to [lindex $numbers end] but $count clusters are found, none numbered [join $absent {, }]"
}

set cluster_failures $failures
foreach cluster $numbers {
  set cells [dict get $clusters $cluster]
  dict for {cell master} $cluster_cells {
    if {![dict exists $cells $cell]} {
      fail "cluster $cluster has no spare_${cluster}_$cell ($master)"
    } elseif {[[[dict get $cells $cell] getMaster] getName] ne $master} {
      fail "spare_${cluster}_$cell is [[[dict get $cells $cell] getMaster] getName], not $master"
    }
  }
}
if {$count > 0 && $failures == $cluster_failures} {
  pass "$count clusters of 15 cells, numbered 0 to [expr {$count - 1}]"
}
set by_master [dict create]
foreach inst $spares {
  dict incr by_master [[$inst getMaster] getName]
}
set counts [list "[llength $spares] in all"]
foreach master [lsort [dict keys $by_master]] {
  lappend counts "$master [dict get $by_master $master]"
}
puts "spares by master: [join $counts {, }]"

# ties
# Every input of a cluster is on its own tie net, which reaches nothing else. Since the flip-flops'
# CLK, SI and SE pins are inputs and their QN outputs are open, this also keeps them off every chain
# and clock net.
set tie_nets [dict create]
set tie_failures $failures
set tied_pins 0
foreach cluster $numbers {
  set cells [dict get $clusters $cluster]
  set tie_name spare_${cluster}_lo
  set tie_net NULL
  if {[dict exists $cells tie]} {
    set output [[dict get $cells tie] getFirstOutput]
    if {$output ne "NULL"} {
      set tie_net [$output getNet]
    }
    if {$tie_net eq "NULL"} {
      fail "spare_${cluster}_tie drives no net"
    } elseif {[plain [$tie_net getName]] ne $tie_name} {
      fail "spare_${cluster}_tie drives [plain [$tie_net getName]], not $tie_name"
    }
  }
  dict set tie_nets $cluster $tie_net

  dict for {cell inst} $cells {
    if {$cell eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[dict exists $rows spare_${cluster}_$cell $pin]} {
        set from_net [lindex [dict get $rows spare_${cluster}_$cell $pin] 0]
        set leaves [expr {[$iterm isInputSignal] ? $tie_name : ""}]
        if {$from_net ne $leaves} {
          fail "the ECO table moves spare_${cluster}_$cell pin $pin from '$from_net', not from '$leaves'"
        }
        continue
      }
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          fail "spare_${cluster}_$cell pin $pin is open, not on $tie_name"
        } elseif {$net ne $tie_net} {
          fail "spare_${cluster}_$cell pin $pin is on [plain [$net getName]], not on $tie_name"
        } else {
          incr tied_pins
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        fail "spare_${cluster}_$cell output $pin drives [plain [$net getName]]"
      }
    }
  }

  if {$tie_net eq "NULL"} {
    continue
  }
  if {[$tie_net getSigType] in {CLOCK SCAN RESET POWER GROUND}} {
    fail "tie net $tie_name is a [$tie_net getSigType] net"
  }
  foreach bterm [$tie_net getBTerms] {
    fail "tie net $tie_name reaches port [plain [$bterm getName]]"
  }
  foreach iterm [$tie_net getITerms] {
    set owner [plain [[$iterm getInst] getName]]
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} $owner -> number cell] || $number ne $cluster
        || ![dict exists $cells $cell]} {
      fail "tie net $tie_name reaches $owner pin $pin, which is not a spare of cluster $cluster"
    } elseif {$cell ne "tie" && [$iterm isOutputSignal]} {
      fail "tie net $tie_name is driven by $owner pin $pin as well as by spare_${cluster}_tie"
    }
  }
}
if {$count > 0 && $failures == $tie_failures} {
  if {$table eq ""} {
    pass "$count tie nets, each on the inputs of its own cluster alone ($tied_pins pins), every spare output open"
  } else {
    pass "$count tie nets, each on the inputs of its own cluster alone ($tied_pins pins), every spare output\
      open but those in the ECO table"
  }
}

# rows of the eco table
# Each row's pin must be on the net that the row joins. A used spare flip-flop takes CLK, D and QN
# and keeps SE and SI on its tie net, so it stays off every chain.
set used [dict create]
if {$table ne ""} {
  set names [dict create]
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $rows $name]} {
      dict set names $name $inst
    }
  }
  set row_failures $failures
  set row_count 0
  dict for {instance pins} $rows {
    if {![dict exists $names $instance]} {
      fail "the ECO table names $instance, which is not in the database"
      continue
    }
    set inst [dict get $names $instance]
    if {[string match spare_* $instance]} {
      dict set used $instance $inst
    }
    dict for {pin nets} $pins {
      incr row_count
      set to_net [lindex $nets 1]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fail "the ECO table names pin $pin of $instance ([[$inst getMaster] getName]), which has no such pin"
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "$instance pin $pin is open, not on $to_net as the ECO table gives"
      } elseif {[plain [$net getName]] ne $to_net} {
        fail "$instance pin $pin is on [plain [$net getName]], not on $to_net as the ECO table gives"
      }
    }
    if {[regexp {^spare_[0-9]+_ff[01]$} $instance]} {
      foreach pin {CLK D QN} {
        if {![dict exists $pins $pin]} {
          fail "used spare flip-flop $instance has no $pin row in the ECO table"
        }
      }
      foreach pin {SE SI} {
        if {[dict exists $pins $pin]} {
          fail "the ECO table moves $pin of spare flip-flop $instance off its tie net"
        }
      }
    }
  }
  if {$failures == $row_failures} {
    pass "$row_count pins of [dict size $rows] instances on the nets of the ECO table, [dict size $used] spares used"
  }
}

# flip-flops off chains and clocks
set flops {}
foreach cluster $numbers {
  foreach cell {ff0 ff1} {
    if {[dict exists $clusters $cluster $cell]} {
      lappend flops [dict get $clusters $cluster $cell]
    }
  }
}
set unused_flops {}
foreach inst $flops {
  if {![dict exists $used [plain [$inst getName]]]} {
    lappend unused_flops $inst
  }
}
set held 0
foreach inst $unused_flops {
  regexp {^spare_([0-9]+)_} [plain [$inst getName]] -> cluster
  set tie_net [dict get $tie_nets $cluster]
  set clock [$inst findITerm CLK]
  set scan_in [$inst findITerm SI]
  set output [$inst findITerm QN]
  if {$tie_net ne "NULL" && $clock ne "NULL" && $scan_in ne "NULL" && $output ne "NULL"
      && [$clock getNet] eq $tie_net && [$scan_in getNet] eq $tie_net && [$output getNet] eq "NULL"} {
    incr held
  }
}
if {$held == [llength $unused_flops] && $held > 0} {
  if {$table eq ""} {
    pass "$held spare flip-flops with CLK and SI on their tie nets and QN open, on no chain or clock net"
  } else {
    pass "$held unused spare flip-flops with CLK and SI on their tie nets and QN open, on no chain or clock net;\
      [expr {[llength $flops] - $held}] used"
  }
}

# placement
set place_failures $failures
foreach inst $spares {
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED}} {
    fail "[plain [$inst getName]] is $status, not placed"
  }
  if {![$inst isDoNotTouch]} {
    fail "[plain [$inst getName]] is not dont_touch"
  }
}
if {[llength $spares] > 0 && $failures == $place_failures} {
  pass "[llength $spares] spares placed and dont_touch"
}

# distance from every register to the nearest unused spare flip-flop
# Used spare flip-flops are registers of the design and no longer count as spares.
set reach 30.0
set kind [expr {$table eq "" ? "spare" : "unused spare"}]
set flop_places [lmap inst $unused_flops {centre $inst}]
set registers 0
set worst -1.0
set worst_register ""
set worst_flop ""
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  if {[$master isBlock] || ![$master isSequential] || [string match $clock_gate_pattern [$master getName]]
      || ([string match spare_* $name] && ![dict exists $used $name])} {
    continue
  }
  incr registers
  lassign [centre $inst] x y
  set nearest ""
  set distance 0.0
  foreach place $flop_places flop $unused_flops {
    set d [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) / $dbu}]
    if {$nearest eq "" || $d < $distance} {
      set distance $d
      set nearest $flop
    }
  }
  if {$nearest eq ""} {
    continue
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_register $name
    set worst_flop [plain [$nearest getName]]
  }
  if {$distance > $reach} {
    if {$far < 10} {
      fail [format "register %s lies %.2f um from the nearest %s flip-flop %s, over %.0f um" \
        $name $distance $kind [plain [$nearest getName]] $reach]
    }
    incr far
  }
}
if {$registers == 0} {
  fail "no register found"
} elseif {[llength $unused_flops] == 0} {
  fail "$registers registers but no $kind flip-flop to reach"
} else {
  set largest [format "largest %.2f um, %s to %s" $worst $worst_register $worst_flop]
  if {$far > 10} {
    fail "$far of $registers registers lie over [format %.0f $reach] um from [expr {$table eq "" ? "a" : "an"}] $kind\
      flip-flop in all ($largest)"
  } elseif {$far == 0} {
    pass "$registers registers within [format %.0f $reach] um of [llength $unused_flops] $kind flip-flops ($largest)"
  } else {
    puts "registers checked: $registers ($largest)"
  }
}

# list of spares
if {[info exists ::env(SPARE_CHECK_LIST)] && $::env(SPARE_CHECK_LIST) ne ""} {
  file delete $::env(SPARE_CHECK_LIST)
  if {$failures == 0} {
    set list [open $::env(SPARE_CHECK_LIST) w]
    if {$table eq ""} {
      puts $list "instance,master,x_um,y_um,orient,tie_net"
    } else {
      puts $list "instance,master,x_um,y_um,orient,tie_net,state,used_pins"
    }
    foreach cluster $numbers {
      set tie_name [plain [[dict get $tie_nets $cluster] getName]]
      dict for {cell master} $cluster_cells {
        set inst [dict get $clusters $cluster $cell]
        set name [plain [$inst getName]]
        lassign [$inst getLocation] x y
        set fields [list $name $master [um $x] [um $y] [$inst getOrient] $tie_name]
        if {$table ne "" && [dict exists $used $name]} {
          set pins [lmap pin [lsort [dict keys [dict get $rows $name]]] {
            string cat $pin = [lindex [dict get $rows $name $pin] 1]
          }]
          lappend fields used [join $pins " "]
        } elseif {$table ne ""} {
          lappend fields unused ""
        }
        puts $list [join $fields ,]
      }
    }
    close $list
    pass "list of [llength $spares] spares written to $::env(SPARE_CHECK_LIST)"
  }
}

if {$failures > 0} {
  puts "spare_check: FAIL $failures failures"
  exit 1
}
if {$table eq ""} {
  puts [format "spare_check: PASS %d clusters, %d spares, %d registers within %.0f um of a spare flip-flop (largest %.2f um)" \
    $count [llength $spares] $registers $reach $worst]
} else {
  puts [format "spare_check: PASS %d clusters, %d spares, %d used as %s, %d registers within %.0f um of an unused\
    spare flip-flop (largest %.2f um)" $count [llength $spares] [dict size $used] [file tail $table] $registers $reach $worst]
}
