# slack of the grade's limiting paths on a routed database, at SS in the functional mode
# The root clock gates' enables carry the reset term of release 1.1, and the fill port's valid reaches
# the fill-word clock gates of the reference buffer and the memory branch enable. Each group is reported
# with its worst path; the report fails if a group finds no pin.
source [file join [file dirname [info script]] corners.tcl]

set limit_db $::env(LIMIT_DB)
set limit_spef $::env(LIMIT_SPEF)
read_db $limit_db
read_sdc $::env(SDC_FILE)
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner SS $limit_spef
read_spef -corner FF $limit_spef

proc worst_into {pins from} {
  set worst ""
  set from_option [expr {$from eq "" ? {} : [list -from [get_ports $from]]}]
  foreach pin $pins {
    set path_end [lindex [find_timing_paths {*}$from_option -to $pin -path_delay max -scenes SS] 0]
    if {$path_end eq ""} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  return $worst
}

# fill-word clock gates: those whose enable sees fill_valid
set fill_gates {}
foreach pin [get_pins -hierarchical */ENA] {
  set fanin [get_fanin -to $pin -startpoints_only]
  if {[lsearch -exact [lmap port $fanin {get_full_name $port}] fill_valid] >= 0} {
    lappend fill_gates $pin
  }
}

set groups [list \
  "root clock gate enables" {} [get_pins {u_clkctl.u_icg_fit.u_cell/ENA u_clkctl.u_icg_mem.u_cell/ENA u_clkctl.u_icg_search.u_cell/ENA}] \
  "fill_valid to fill-word clock gates" fill_valid $fill_gates \
  "fill_valid to the memory branch enable" fill_valid [get_pins -quiet {u_clkctl.mem_en*/D}]]

set out [open $reports_dir/limiting_paths.rpt w]
set missing 0
foreach {name from pins} $groups {
  if {[llength $pins] == 0} {
    puts $out "$name: no pin found"
    incr missing
    continue
  }
  lassign [worst_into $pins $from] slack pin
  set line [format "%s: %d pins, worst setup slack %.1f ps at %s" $name [llength $pins] $slack [get_full_name $pin]]
  puts $out $line
  puts "limit: $line"
  sta::redirect_string_begin
  report_checks {*}[expr {$from eq "" ? {} : [list -from [get_ports $from]]}] -to $pin -path_delay max -scenes SS -fields {slew cap fanout} -digits 1
  puts $out [sta::redirect_string_end]
}
close $out
if {$missing > 0} {
  error "$missing groups of limiting paths found no pin"
}
