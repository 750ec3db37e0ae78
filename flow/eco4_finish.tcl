source [file join [file dirname [info script]] vt_common.tcl]

# new nets of the table start with the ECO's prefix
set new_prefix [expr {[info exists ::env(ECO_NEW_PREFIX)] ? $::env(ECO_NEW_PREFIX) : "eco4_"}]

read_db $results_dir/eco4_edit.odb
set block [ord::get_db_block]

# the changed nets' wires from the scratch route
set tech [ord::get_db_tech]
set encoder [odb::dbWireEncoder]
set net NULL
proc close_wire {} {
  if {$::net ne "NULL"} {
    $::encoder end
  }
}
set input [open $::env(ECO_WIRES)]
while {[gets $input line] >= 0} {
  set fields [lassign $line kind]
  if {$kind eq "net"} {
    close_wire
    set net [$block findNet [lindex $fields 0]]
    if {$net eq "NULL"} {
      error "changed net [lindex $fields 0] is missing"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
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

set changed_nets {}
set input [open $::env(ECO_CHANGED_NETS)]
while {[gets $input name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the database"
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "changed net $name has no wire after the splice"
  }
  lappend changed_nets $net
}
close $input

# the database keeps the flow's signal layers
set min_name [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_name [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {"$min_name-$max_name" ne $signal_layers} {
  error "signal routing layers are $min_name-$max_name after the splice, not $signal_layers"
}

# router checks on the whole layout
drt::check_drc -output_file $reports_dir/eco4_check.rpt -marker_name DRC
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "the design rule check left no markers category"
}
set violations [$category getMarkerCount]
set antennas [check_antennas -report_file $reports_dir/eco4_antennas.rpt]
set opens [check_wiring -verbose]
if {$violations > 0 || $antennas > 0 || $opens > 0} {
  write_db $results_dir/final_failed.odb
  error "$violations design rule, $antennas antenna and $opens wiring faults after the splice, see\
    $reports_dir/eco4_check.rpt and the log"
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

# new paths and the loaded clock leaves, extracted
set rows {}
set input [open $::env(ECO_TABLE)]
gets $input
while {[gets $input line] >= 0} {
  lappend rows [lrange [split $line ,] 0 3]
}
close $input
set report [open $reports_dir/eco4.rpt w]
puts $report "before: [join [split [read [set input [open $reports_dir/eco4_edit.rpt]]] \n] \n]"
close $input
puts $report "new pins (ps, extracted): instance/pin, setup slack SS, hold slack FF"
foreach row $rows {
  lassign $row instance pin from_net to_net
  if {![string match ${new_prefix}* $to_net]} {
    continue
  }
  set sta_pin [sta::db_to_sta_pin [[$block findInst $instance] findITerm $pin]]
  set setup [get_property $sta_pin slack_max]
  set hold [get_property $sta_pin slack_min]
  puts $report [format "pin %-40s %8s %8s" $instance/$pin [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
    [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
}

# each loaded leaf: sinks, latest and earliest arrival before (routed start) and after
proc leaf_arrivals {net} {
  set late 0.0
  set early ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_min_rise]
    if {$rise eq "" || $fall eq ""} {
      continue
    }
    set late [expr {max($late, $rise)}]
    set early [expr {$early eq "" ? $fall : min($early, $fall)}]
    incr sinks
  }
  list $sinks [format %.1f $late] [format %.1f [expr {$early eq "" ? 0 : $early}]]
}
set leaves_before [dict create]
set input [open $results_dir/eco4_clock_before.txt]
while {[gets $input line] >= 0} {
  dict set leaves_before [lindex $line 0] [lrange $line 1 end]
}
close $input
puts $report "clock leaves (ps): leaf, sinks before and after, latest arrival (SS) before and after,\
  earliest arrival (FF) before and after"
set out [open $results_dir/eco4_clock_leaves.csv w]
puts $out "leaf_net,corner,sinks_added,skew_change_ps,insertion_change_ps"
dict for {name before} $leaves_before {
  lassign $before sinks late early
  lassign [leaf_arrivals [$block findNet $name]] sinks_after late_after early_after
  puts $report [format "leaf %-28s %3d %3d %8.1f %8.1f %8.1f %8.1f" $name $sinks $sinks_after $late $late_after \
    $early $early_after]
  set change_late [expr {abs($late_after - $late)}]
  set change_early [expr {abs($early_after - $early)}]
  set tolerance [format %.1f [expr {max(1.0, ceil(2.0 * max($change_late, $change_early)) / 2.0 + 0.5)}]]
  foreach corner {SS FF} {
    puts $out "$name,$corner,[expr {$sinks_after - $sinks}],$tolerance,$tolerance"
  }
}
close $out

foreach line [list "after: $figures" \
    "after: worst slew on cell pins [format_slew [dict get $slews cell]]" \
    "after: worst slew on macro inputs [format_slew [dict get $slews macro]]" \
    "changed nets: [llength $changed_nets] routed on $signal_layers; $violations design rule, $antennas antenna and\
      $opens wiring faults"] {
  puts $report $line
  puts "eco4_finish: $line"
}
close $report
foreach key {max_slew max_capacitance max_fanout} {
  if {[dict get $figures $key] > 0} {
    error "$key violations after the ECO"
  }
}
puts "summary: eco4_finish [llength $changed_nets] changed nets setup_ss [dict get $figures setup_ss]\
  hold_ff [dict get $figures hold_ff]"
