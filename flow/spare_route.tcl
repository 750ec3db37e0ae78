source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(FLOW_THREADS)
set results_dir $::env(FLOW_RESULTS)
set reports_dir $results_dir/reports
file mkdir $reports_dir

# a scratch design from the DEF: the router is given the tie nets alone
# The router moves the wires of neighbours and clock trunks on a routed design, and a read of the
# database stops in this session, so every other net's wires become special wires, which it keeps.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SPARE_PLACED_DEF)
set block [ord::get_db_block]

# nets near the worst setup slack and the clock network's, whose wires on M2 and M3 the tie nets keep
# clear of
set held_nets [dict create]
set input [open $::env(SPARE_HELD_NETS)]
while {[gets $input name] >= 0} {
  dict set held_nets $name 1
}
close $input
set gap [expr {round($::env(SPARE_WIRE_GAP_UM) * [$block getDbUnitsPerMicron])}]
set obstructions {}

set tie_nets {}
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[string match spare_*_lo [$net getName]]} {
    lappend tie_nets $net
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
      if {[dict exists $held_nets [$net getName]] && [$layer getName] in {M2 M3}} {
        lappend obstructions [odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $gap}] \
          [expr {[$shape yMin] - $gap}] [expr {[$shape xMax] + $gap}] [expr {[$shape yMax] + $gap}]]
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
puts "spare_route: $held nets held as special wires, [llength $tie_nets] tie nets to route,\
  [llength $obstructions] obstructions beside the wires of [dict size $held_nets] nets near the worst setup slack and of the clock network"

# tie nets on M2 and M3
set_routing_layers -signal M2-M3
global_route -guide_file $results_dir/spare_route.guide
detailed_route -no_timing -output_drc $reports_dir/spare_route_drc.rpt -verbose 1

# the obstructions only steer the route
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
drt::check_drc -output_file $reports_dir/spare_route_check.rpt -marker_name DRC
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "the design rule check left no markers category"
}
set violations [$category getMarkerCount]
set opens 0
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} {
    puts "spare_route: [$net getName] has no wire"
    incr opens
  }
}
set layers [dict create]
foreach net $tie_nets {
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
puts "spare_route: tie net shapes by layer and via: [join [lmap {key count} [lsort -stride 2 -index 0 $layers] {expr {"$key $count"}}] {, }]"
write_def $results_dir/spare_route.def
if {$violations > 0 || $opens > 0} {
  error "$violations design rule violations and $opens unrouted tie nets in the scratch route, see\
    $reports_dir/spare_route_check.rpt"
}
puts "summary: spare_route [llength $tie_nets] tie nets routed, $violations violations"
