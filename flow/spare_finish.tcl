source [file join [file dirname [info script]] vt_common.tcl]

read_db $results_dir/spare_placed.odb
set block [ord::get_db_block]

# the tie nets' wires from the scratch route
set tech [ord::get_db_tech]
set encoder [odb::dbWireEncoder]
set net NULL
proc close_wire {} {
  if {$::net ne "NULL"} {
    $::encoder end
  }
}
set input [open $::env(SPARE_TIE_WIRES)]
while {[gets $input line] >= 0} {
  set fields [lassign $line kind]
  if {$kind eq "net"} {
    close_wire
    set net [$block findNet [lindex $fields 0]]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      error "tie net [lindex $fields 0] is missing or has wires already"
    }
    $encoder begin [odb::dbWire_create $net]
    continue
  }
  set layer [$tech findLayer [lindex $fields 0]]
  $encoder newPath $layer ROUTED
  $encoder addPoint [lindex $fields 1] [lindex $fields 2]
  switch $kind {
    path { $encoder addPoint [lindex $fields 3] [lindex $fields 4] }
    rect { $encoder addRect {*}[lrange $fields 3 6] }
    via { $encoder addTechVia [$tech findVia [lindex $fields 3]] }
    default { error "unknown wiring line: $line" }
  }
}
close_wire
close $input

set tie_nets {}
foreach net [$block getNets] {
  if {[string match spare_*_lo [$net getName]]} {
    if {[$net getWire] eq "NULL"} {
      error "tie net [$net getName] has no wire after the splice"
    }
    lappend tie_nets $net
  }
}

# the database keeps the flow's signal layers
set min_name [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_name [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {"$min_name-$max_name" ne $signal_layers} {
  error "signal routing layers are $min_name-$max_name after the splice, not $signal_layers"
}

# router checks on the whole layout
drt::check_drc -output_file $reports_dir/spare_check.rpt -marker_name DRC
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "the design rule check left no markers category"
}
set violations [$category getMarkerCount]
set antennas [check_antennas -report_file $reports_dir/spare_antennas.rpt]
set opens [check_wiring -verbose]
if {$violations > 0 || $antennas > 0 || $opens > 0} {
  write_db $results_dir/final_failed.odb
  error "$violations design rule, $antennas antenna and $opens wiring faults after the splice, see\
    $reports_dir/spare_check.rpt and the log"
}

set physical_cells [list $tap_master]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && $master ni $physical_cells} {
    lappend physical_cells $master
  }
}
save_stage final
write_verilog -remove_cells $physical_cells $results_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef

# timing after, extracted
read_sdc $::env(SDC_FILE)
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_shift_constraints
foreach scene {SS FF SS_shift FF_shift} {
  read_spef -corner $scene $results_dir/final.spef
}
set figures [dict create setup_ss [slack_ps SS max] setup_ss_shift [slack_ps SS_shift max] \
  hold_ff [slack_ps FF min] hold_ff_shift [slack_ps FF_shift min] \
  max_slew [sta::max_slew_violation_count] max_capacitance [sta::max_capacitance_violation_count] \
  max_fanout [sta::max_fanout_violation_count]]
set slews [slew_survey]

set report [open $reports_dir/spare_place.rpt a]
foreach line [list "after: $figures" \
    "after: worst slew on cell pins [format_slew [dict get $slews cell]]" \
    "after: worst slew on macro inputs [format_slew [dict get $slews macro]]" \
    "tie nets: [llength $tie_nets] routed on M2 and M3; $violations design rule, $antennas antenna and $opens wiring faults"] {
  puts $report $line
  puts "spare_finish: $line"
}
close $report
foreach key {max_slew max_capacitance max_fanout} {
  if {[dict get $figures $key] > 0} {
    error "$key violations after the spare stage"
  }
}
puts "summary: spare_finish [llength $tie_nets] tie nets setup_ss [dict get $figures setup_ss]\
  hold_ff [dict get $figures hold_ff]"
