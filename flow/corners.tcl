source [file join [file dirname [info script]] load.tcl]

# fast corner, 0.77 V 25 C
# The macro has one view, so both corners read the same file.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib $fast_libs {
  if {$lib ni $slow_libs} {
    read_liberty $lib
  }
}
if {"SL" in $vt_tags} {
  set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt_cells
}
set_mode func
define_scene SS -mode func -liberty $slow_libs
define_scene FF -mode func -liberty $fast_libs

set reports_dir $results_dir/reports
file mkdir $reports_dir

# scan shift mode
# Shift has hold checks that the functional mode drops, such as rst_n into its synchronizer, so
# hold is repaired in both modes once the tree stands. Commands stay in the functional mode.
proc read_shift_constraints {} {
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  define_scene SS_shift -mode shift -liberty $::slow_libs
  define_scene FF_shift -mode shift -liberty $::fast_libs
  set_mode func
}

# Port budgets count from the mean clock arrival once the tree stands, so the constraints are read
# again after the wires are estimated: the first reading times the ports against the bare clock.
proc read_constraints {estimate} {
  read_sdc $::env(SDC_FILE)
  set_wire_values
  estimate_parasitics $estimate
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_shift_constraints
  estimate_parasitics $estimate
}

proc slack_ps {scene side} {
  format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc tns_ps {scene side} {
  format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
}

# stage figures in ps and percent, one line for the log and the run table
proc report_stage {name args} {
  set line [list stage $name setup_wns_ss [slack_ps SS max] setup_tns_ss [tns_ps SS max] \
    hold_wns_ff [slack_ps FF min] hold_tns_ff [tns_ps FF min] hold_wns_ss [slack_ps SS min]]
  if {[sta::find_scene SS_shift] ne "NULL"} {
    lappend line hold_wns_shift [expr {min([slack_ps SS_shift min], [slack_ps FF_shift min])}]
  }
  lappend line utilization [format %.1f [expr {100.0 * [rsz::utilization]}]] {*}$args
  puts "summary: $line"
  set file [open $::reports_dir/$name.summary w]
  puts $file $line
  close $file

  sta::redirect_file_begin $::reports_dir/${name}_timing.rpt
  foreach scene {SS FF} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
  }
  if {[sta::find_scene SS_shift] ne "NULL"} {
    report_checks -path_delay min -scenes {SS_shift FF_shift} -group_path_count 5 -sort_by_slack -digits 1
  }
  report_clock_latency -digits 1
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  sta::redirect_file_end
}
