source [file join [file dirname [info script]] vt_common.tcl]

# new nets of the table start with the ECO's prefix
set new_prefix [expr {[info exists ::env(ECO_NEW_PREFIX)] ? $::env(ECO_NEW_PREFIX) : "eco4_"}]

set_thread_count $::env(FLOW_THREADS)
set critical_window $::env(ECO_CRITICAL_PS)
load_routed $::env(ECO_START_DB) $::env(ECO_START_SPEF)
set dbu [$block getDbUnitsPerMicron]

proc note {text} {
  puts "eco4_edit: $text"
  puts $::report $text
}
set report [open $reports_dir/eco4_edit.rpt w]

# the table
set rows {}
set input [open $::env(ECO_TABLE)]
gets $input header
if {$header ne "instance,pin,from_net,to_net,reason"} {
  error "unknown table header: $header"
}
while {[gets $input line] >= 0} {
  lassign [split $line ,] instance pin from_net to_net
  lappend rows [list $instance $pin $from_net $to_net]
}
close $input

# figures of the routed start
set worst_setup [expr {min([slack_ps SS max], [slack_ps SS_shift max])}]
set start_figures [dict create setup_ss [slack_ps SS max] setup_ss_shift [slack_ps SS_shift max] \
  hold_ff [slack_ps FF min] hold_ff_shift [slack_ps FF_shift min]]
note "before: $start_figures"

# nets near the worst setup slack and the clock network's, whose wires the new routes keep clear of
set limit [expr {$worst_setup + $critical_window}]
set critical_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "" && $slack < $limit} {
      lappend critical_nets [$net getName]
      break
    }
  }
}
class_cells
set clock_nets [list clk pclk]
foreach name [dict keys $clock_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend clock_nets [[$iterm getNet] getName]
    }
  }
}
note "held: [llength $critical_nets] nets within $critical_window ps of the worst setup slack ($worst_setup ps),\
  [llength [lsort -unique $clock_nets]] clock network nets"

# every net that gains or loses a pin
set changed [dict create]
foreach row $rows {
  lassign $row instance pin from_net to_net
  foreach name [list $from_net $to_net] {
    if {$name ne ""} {
      dict set changed $name 1
    }
  }
}

# taps: existing nets that gain a pin, with the routed slack of their driver and of the worst path
# through their loads
proc net_slack {net side {iterms ""}} {
  set worst ""
  if {$iterms eq ""} {
    set iterms [$net getITerms]
  }
  foreach iterm $iterms {
    set value [get_property [sta::db_to_sta_pin $iterm] [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    # an untimed pin (a constant, or a false path in every mode) reports an infinite slack, which
    # counts as no slack
    if {$value ne "" && [string is double -strict $value] && abs($value) > 1e20} {
      set value ""
    }
    if {$value ne "" && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    return ""
  }
  format %.1f $worst
}
set taps [dict create]
set tap_pins [dict create]
foreach row $rows {
  lassign $row instance pin from_net to_net
  set net [$block findNet $to_net]
  if {$net ne "NULL" && ![string match spare_*_lo $to_net]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    dict set taps $to_net [list [net_slack $net max $loads] [net_slack $net min $loads] [llength $loads]]
    dict set tap_pins $to_net $loads
  }
}

# clock arrival at the sinks of the leaves that gain a spare flip-flop, routed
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
set out [open $results_dir/eco4_clock_before.txt w]
foreach row $rows {
  lassign $row instance pin from_net to_net
  if {$pin eq "CLK"} {
    puts $out [list $to_net {*}[leaf_arrivals [$block findNet $to_net]]]
  }
}
close $out

# the changed nets on placement estimates, every other net routed: before the edit, and after it below,
# so that the estimate's own bias leaves the change
estimate_parasitics -placement
foreach scene {SS FF SS_shift FF_shift} {
  read_spef -corner $scene $::env(ECO_KEPT_SPEF)
}
set estimate_before [dict create]
dict for {name figures} $taps {
  set net [$block findNet $name]
  dict set estimate_before $name [list [net_slack $net max [dict get $tap_pins $name]] \
    [net_slack $net min [dict get $tap_pins $name]]]
}

# the edit
set created 0
foreach row $rows {
  lassign $row instance pin from_net to_net
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $instance/$pin"
  }
  set current [$iterm getNet]
  set current_name [expr {$current eq "NULL" ? "" : [$current getName]}]
  if {$current_name ne $from_net} {
    error "$instance/$pin is on '$current_name', the table says '$from_net'"
  }
  set net [$block findNet $to_net]
  if {$net eq "NULL"} {
    if {![string match ${new_prefix}* $to_net]} {
      error "net $to_net is neither in the layout nor a new ${new_prefix} net"
    }
    set net [odb::dbNet_create $block $to_net]
    incr created
  }

  # spares and their tie nets are marked dont_touch against the flow's repairs, and keep the mark
  set touched {}
  foreach object [list $inst $current $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend touched $object
    }
  }
  if {$current ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $touched {
    $object setDoNotTouch 1
  }
}

# a net that loses a pin routes again whole, since its wire reaches the pin that left; a net that only
# gains pins keeps its wires, and the router adds the branches
set unwired 0
foreach row $rows {
  lassign $row instance pin from_net to_net
  set net [expr {$from_net eq "" ? "NULL" : [$block findNet $from_net]}]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
note "edit: [llength $rows] connections, $created new nets, [dict size $changed] nets changed, $unwired of them routed\
  again whole"

set out [open $results_dir/eco4_changed_nets.txt w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
set out [open $results_dir/eco4_held_nets.txt w]
foreach name [lsort -unique [concat $critical_nets $clock_nets]] {
  if {![dict exists $changed $name]} {
    puts $out $name
  }
}
close $out
save_stage eco4_edit

# timing of the edited design: the changed nets on placement estimates, every other net routed
estimate_parasitics -placement
foreach scene {SS FF SS_shift FF_shift} {
  read_spef -corner $scene $::env(ECO_KEPT_SPEF)
}
set over 0
note "taps (ps): net, loads before, routed setup slack at its loads, budget = slack - (worst - 1),\
  estimated setup change, routed hold slack, estimated hold change"
dict for {name figures} $taps {
  lassign $figures setup hold loads
  lassign [dict get $estimate_before $name] estimate_setup estimate_hold
  set net [$block findNet $name]
  set after_setup [net_slack $net max [dict get $tap_pins $name]]
  set after_hold [net_slack $net min [dict get $tap_pins $name]]
  set budget [expr {$setup eq "" ? "none" : [format %.1f [expr {$setup - ($worst_setup - 1.0)}]]}]
  set setup_change [expr {$after_setup eq "" || $estimate_setup eq "" ? 0.0 : $after_setup - $estimate_setup}]
  set hold_change [expr {$after_hold eq "" || $estimate_hold eq "" ? 0.0 : $after_hold - $estimate_hold}]
  set verdict ok
  if {$budget ne "none" && -$setup_change > $budget} {
    set verdict "over budget"
    incr over
  }
  note [format "tap %-28s %3d %8s %8s %7.1f %8s %7.1f %s" $name $loads $setup $budget $setup_change $hold \
    $hold_change $verdict]
}

# new paths: the spares' pins
note "new pins (ps, changed nets estimated): instance/pin, setup slack, hold slack"
foreach row $rows {
  lassign $row instance pin from_net to_net
  if {[string match ${new_prefix}* $to_net]} {
    set pin_sta [sta::db_to_sta_pin [[$block findInst $instance] findITerm $pin]]
    set setup [get_property $pin_sta slack_max]
    set hold [get_property $pin_sta slack_min]
    note [format "pin %-40s %8s %8s" $instance/$pin \
      [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
  }
}
set estimate_figures [dict create setup_ss [slack_ps SS max] setup_ss_shift [slack_ps SS_shift max] \
  hold_ff [slack_ps FF min] hold_ff_shift [slack_ps FF_shift min] \
  max_slew [sta::max_slew_violation_count] max_capacitance [sta::max_capacitance_violation_count]]
note "edited, changed nets estimated: $estimate_figures"
set slews [slew_survey]
note "edited: worst slew on cell pins [format_slew [dict get $slews cell]]"
close $report
if {$over > 0} {
  error "$over taps over their setup budget, see $reports_dir/eco4_edit.rpt"
}
puts "summary: eco4_edit [llength $rows] connections, [dict size $changed] nets changed, [dict size $taps] taps"
