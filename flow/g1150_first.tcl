# the grade's first run: release 1.1's routed database timed with the grade's constraints
# Every scene (SS and FF, functional and shift mode) is timed on the extracted parasitics of release 1.1.
# Failing endpoints are counted by unit, the first level of the instance name, and the worst path of
# each unit is listed with the threshold-voltage mix of its cells. The report is
# $results_dir/reports/g1150_first.rpt; a summary line goes to the log.
source [file join [file dirname [info script]] corners.tcl]

set first_db $::env(FIRST_DB)
set first_spef $::env(FIRST_SPEF)
read_db $first_db
read_sdc $::env(SDC_FILE)
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_shift_constraints
foreach scene {SS FF SS_shift FF_shift} {
  read_spef -corner $scene $first_spef
}

# unit of a pin or instance name: its first level, or "top" for ports and top-level cells
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# threshold-voltage flavour of a cell master: R, L, SL, or the master's name for macros and others
proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return other
}

# the data path's cells, from the launching register or port on; the clock network is left out
proc vt_mix {path_end start_name} {
  set counts [dict create]
  set seen {}
  set on_data_path 0
  set top [[ord::get_db_block] getName]
  foreach pin [lreverse [[$path_end path] pins]] {
    set inst [$pin instance]
    set name [expr {$inst eq "NULL" ? $top : [get_full_name $inst]}]
    if {!$on_data_path && [string map {\\ {}} $name] eq $start_name} {
      set on_data_path 1
    }
    if {!$on_data_path || $inst eq "NULL" || $name eq $top || $name in $seen} {
      continue
    }
    lappend seen $name
    dict incr counts [vt_of [get_property $inst ref_name]]
  }
  set parts {}
  foreach vt {R L SL other} {
    if {[dict exists $counts $vt]} {
      lappend parts "$vt=[dict get $counts $vt]"
    }
  }
  return [join $parts " "]
}

set out [open $reports_dir/g1150_first.rpt w]
puts $out "# release 1.1's routed database with the grade's constraints ($::env(SDC_FILE), $::env(SHIFT_SDC_FILE))"
puts $out "# database $first_db, parasitics $first_spef"
set summary {}
foreach {scene side} {SS max FF max SS_shift max FF_shift max SS min FF min SS_shift min FF_shift min} {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
  set by_unit [dict create]
  foreach path_end $ends {
    set pin [[$path_end path] pin]
    set unit [unit_of [get_full_name $pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $by_unit $unit]} {
      dict set by_unit $unit [list 0 $slack $path_end]
    }
    lassign [dict get $by_unit $unit] count worst worst_end
    incr count
    if {$slack < $worst} {
      set worst $slack
      set worst_end $path_end
    }
    dict set by_unit $unit [list $count $worst $worst_end]
  }
  set total [llength $ends]
  lappend summary "$kind/$scene=$total"
  puts $out "\n## $kind, scene $scene: $total failing endpoints"
  set rows {}
  dict for {unit entry} $by_unit {
    lappend rows [list $unit {*}$entry]
  }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row unit count worst worst_end
    set end [get_full_name [[$worst_end path] pin]]
    sta::redirect_string_begin
    report_checks -to [get_pins -quiet $end] -path_delay $side -scenes $scene -fields {} -digits 1
    set text [sta::redirect_string_end]
    set start top
    regexp -line {^Startpoint: (\S+)} $text -> start
    set start [string map {\\ {}} $start]
    puts $out [format "%-12s %5d endpoints, worst %7.1f ps, %s -> %s, data path cells %s" $unit $count $worst \
      $start [string map {\\ {}} $end] [vt_mix $worst_end $start]]
  }
}
close $out
puts "summary: g1150_first [join $summary { }]"

# the worst path of each setup unit at SS in full, for reading
sta::redirect_file_begin $reports_dir/g1150_first_paths.rpt
report_checks -path_delay max -scenes SS -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1
sta::redirect_file_end
