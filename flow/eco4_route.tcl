source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(FLOW_THREADS)
set results_dir $::env(FLOW_RESULTS)
set reports_dir $results_dir/reports
file mkdir $reports_dir

# a scratch design from the edited DEF: the router is given the changed nets alone, and every other
# net's wires become special wires, which it keeps (as in the spare stage); a changed net that kept its
# wires gains only the branches to its new pins where the router allows
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

# nets near the worst setup slack and the clock network's, whose wires the new routes keep clear of
# Only shapes near a changed net's pins take an obstruction.
set held_nets [dict create]
set input [open $::env(ECO_HELD_NETS)]
while {[gets $input name] >= 0} {
  dict set held_nets $name 1
}
close $input
set changed_nets [dict create]
set input [open $::env(ECO_CHANGED_NETS)]
while {[gets $input name] >= 0} {
  dict set changed_nets $name 1
}
close $input

# a second pass also frees the neighbours that the first left in a violation, so that the router can
# move them; they keep their wires where it allows
set free_nets [dict create]
if {[info exists ::env(ECO_FREE_NETS)]} {
  set input [open $::env(ECO_FREE_NETS)]
  while {[gets $input name] >= 0} {
    dict set free_nets $name 1
    dict set changed_nets $name 1
  }
  close $input
}
set gap [expr {round($::env(ECO_WIRE_GAP_UM) * [$block getDbUnitsPerMicron])}]
set reach [expr {round($::env(ECO_OBSTRUCTION_REACH_UM) * [$block getDbUnitsPerMicron])}]

# the region the changed nets may use: their pins' box, widened
set regions {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the design"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] > 0} {
    lappend regions [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
  }
}
proc in_region {x0 y0 x1 y1} {
  foreach region $::regions {
    lassign $region a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 1
    }
  }
  return 0
}
set obstructions {}

# the wires that changed nets keep, by layer in bins of 2 um; no obstruction may cover them, or the
# router would tear them up
set bin 2000
set kept_wires [dict create]
set shape [odb::dbShape]
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    for {set bx [expr {[$shape xMin] / $bin}]} {$bx <= [$shape xMax] / $bin} {incr bx} {
      for {set by [expr {[$shape yMin] / $bin}]} {$by <= [$shape yMax] / $bin} {incr by} {
        dict lappend kept_wires $layer,$bx,$by [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
# nor may one cover the cells whose pins the changed nets reach
set access [expr {round(0.4 * [$block getDbUnitsPerMicron])}]
foreach name [dict keys $changed_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set x0 [expr {[$box xMin] - $access}]
      set y0 [expr {[$box yMin] - $access}]
      set x1 [expr {[$box xMax] + $access}]
      set y1 [expr {[$box yMax] + $access}]
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          dict lappend kept_wires $layer,$bx,$by [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
}
proc covers_kept {layer x0 y0 x1 y1} {
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      if {![dict exists $::kept_wires $layer,$bx,$by]} {
        continue
      }
      foreach box [dict get $::kept_wires $layer,$bx,$by] {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          return 1
        }
      }
    }
  }
  return 0
}

set route_nets {}
set held 0
foreach net [$block getNets] {
  if {[dict exists $changed_nets [$net getName]]} {
    lappend route_nets $net
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      set layer [$shape getTechLayer]
      odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      set box [list [expr {[$shape xMin] - $gap}] [expr {[$shape yMin] - $gap}] [expr {[$shape xMax] + $gap}] \
        [expr {[$shape yMax] + $gap}]]
      if {[dict exists $held_nets [$net getName]] && [$layer getRoutingLevel] >= 2 &&
          [$layer getRoutingLevel] <= 7 && [in_region {*}$box] && ![covers_kept [$layer getName] {*}$box]} {
        lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "eco4_route: $held nets held as special wires, [llength $route_nets] changed nets to route,\
  [llength $obstructions] obstructions beside the wires of nets near the worst setup slack and of the clock network"

# changed nets on the flow's signal layers
set_routing_layers -signal $signal_layers
global_route -guide_file $results_dir/eco4_route.guide
detailed_route -no_timing -output_drc $reports_dir/eco4_route_drc.rpt -verbose 1

# the obstructions only steer the route
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
drt::check_drc -output_file $reports_dir/eco4_route_check.rpt -marker_name DRC
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "the design rule check left no markers category"
}
set violations [$category getMarkerCount]
set opens 0
foreach net $route_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco4_route: [$net getName] has no wire"
    incr opens
  }
}
set layers [dict create]
foreach net $route_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      dict incr layers via:$name
    } else {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
}
puts "eco4_route: changed net shapes by layer and via: [join [lmap {key count} [lsort -stride 2 -index 0 $layers] {expr {"$key $count"}}] {, }]"
write_def $results_dir/eco4_route.def

# the held nets in the violations, for a second pass
set blockers [dict create]
set input [open $reports_dir/eco4_route_check.rpt]
while {[gets $input line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $changed_nets $name] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set blockers $name 1
  }
}
close $input
set out [open $results_dir/eco4_route_blockers.txt w]
foreach name [lsort [dict keys $blockers]] {
  puts $out $name
}
close $out
puts "eco4_route: [dict size $blockers] held nets in the violations, [dict size $free_nets] freed in this pass"
if {$opens > 0 || ($violations > 0 && ([dict size $free_nets] > 0 || [dict size $blockers] == 0))} {
  error "$violations design rule violations and $opens unrouted changed nets in the scratch route, see\
    $reports_dir/eco4_route_check.rpt"
}
puts "summary: eco4_route [llength $route_nets] nets routed ([dict size $free_nets] of them freed neighbours),\
  $violations violations, [dict size $blockers] held nets in them"
