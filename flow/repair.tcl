source [file join [file dirname [info script]] load.tcl]

read_stage 6_place

# A constraint that matches nothing only warns, so the reader's messages are kept and searched.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*WARNING.* not found.*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  error "[llength $unmatched] constraints match nothing:\n[join $unmatched \n]"
}

set_wire_values
estimate_parasitics -placement
repair_design
# The 1.15 GHz grade repairs setup on ideal clocks here already: its placement left x1 flip-flops and
# inverters on wide fanouts that the repairs after the clock tree would have to mend on a full die.
if {[info exists ::env(FLOW_PLACE_SETUP_REPAIR)] && $::env(FLOW_PLACE_SETUP_REPAIR)} {
  repair_timing -setup
}
# legal sites, so that the rails reach every cell for the supply check below
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# timing at the slow corner, ideal clocks
set reports_dir $results_dir/reports
file mkdir $reports_dir
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
sta::redirect_file_begin $reports_dir/7_repair_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# gates of the flow
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  error "unconstrained endpoints:\n$unconstrained"
}

set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "[llength $open_supplies] supply pins unconnected: [lrange $open_supplies 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 7_repair
write_verilog -remove_cells $tap_master $results_dir/7_repair.v
