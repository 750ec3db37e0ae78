source [file join [file dirname [info script]] vt_common.tcl]

load_routed $::env(VT_DB) $::env(VT_SPEF)
class_cells
set out [open $reports_dir/vt_survey.rpt w]
puts $out "# flavour survey of $::env(VT_DB) (parasitics $::env(VT_SPEF))"
puts $out "# constraints $::env(SDC_FILE), $::env(SHIFT_SDC_FILE)"
puts $out "summary: setup_wns_ss [slack_ps SS max] setup_wns_ss_shift [slack_ps SS_shift max]\
  hold_wns_ff [slack_ps FF min] hold_wns_ff_shift [slack_ps FF_shift min]"

# flavours and classes
set counts [dict create]
set kept [dict create]
set slack_rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_physical $master]} {
    continue
  }
  set vt [vt_of $master]
  dict incr counts $vt
  if {$vt ni {L SL}} {
    continue
  }
  set reason [keep_reason $inst]
  if {$reason ne ""} {
    dict incr kept "$vt $reason"
    continue
  }
  lappend slack_rows [list $vt [cell_setup_slack $inst]]
}
set line "cells:"
foreach vt {R L SL other} {
  append line " $vt [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]"
}
puts $out $line
puts "survey: $line"
set text "lvt and slvt leakage by class (power engine at SS, default activity): [leakage_by_class]"
puts $out $text
puts "survey: $text"
# the same with the idle window's activity of the workload, where VT_IDLE_SAIF names it (the prepared
# activity of the idle-power script, scope VT_SAIF_SCOPE)
if {[info exists ::env(VT_IDLE_SAIF)] && $::env(VT_IDLE_SAIF) ne ""} {
  read_saif -scope $::env(VT_SAIF_SCOPE) $::env(VT_IDLE_SAIF)
  set text "lvt and slvt leakage by class (idle window's activity): [leakage_by_class]"
  puts $out $text
  puts "survey: $text"
  set total 0.0
  foreach inst [$block getInsts] {
    if {[vt_of [[$inst getMaster] getName]] ne "other" && ![is_physical [[$inst getMaster] getName]]} {
      set total [expr {$total + [cell_leakage $inst]}]
    }
  }
  set text [format "standard-cell leakage of logic cells (idle window's activity): %.4f mW" [expr {1e3 * $total}]]
  puts $out $text
  puts "survey: $text"
}
puts $out "kept lvt and slvt cells by reason:"
dict for {key count} $kept {
  puts $out "  $key $count"
}

# slack through the candidates
puts $out "worst setup slack through lvt and slvt candidates (all four scenes; SS binds):"
puts $out [format "  %-4s %7s %7s %7s %7s %7s %7s %7s" vt cells "<=0" ">10" ">25" ">50" ">100" unconstr]
foreach vt {L SL} {
  set row [dict create total 0 none 0 0 0 10 0 25 0 50 0 100 0]
  foreach entry $slack_rows {
    lassign $entry cell_vt slack
    if {$cell_vt ne $vt} {
      continue
    }
    dict incr row total
    if {$slack > 1e20} {
      dict incr row none
      continue
    }
    if {$slack <= 0} {
      dict incr row 0
    }
    foreach bound {10 25 50 100} {
      if {$slack > $bound} {
        dict incr row $bound
      }
    }
  }
  set text [format "  %-4s %7d %7d %7d %7d %7d %7d %7d" $vt [dict get $row total] [dict get $row 0] \
    [dict get $row 10] [dict get $row 25] [dict get $row 50] [dict get $row 100] [dict get $row none]]
  puts $out $text
  puts "survey: slack $text"
}

# slews
set slews [slew_survey]
foreach kind {cell macro} {
  set text "worst slew on $kind pins: [format_slew [dict get $slews $kind]]"
  puts $out $text
  puts "survey: $text"
}
puts $out "worst slew against its limit in the timer: [format %.3f [expr {1.0 - [sta::max_slew_check_slack_limit]}]]"

# the flow's timing against sign-off's
# Sign-off's table has a row "slack max|min setup|hold ... slack_ns endpoint startpoint" for each
# endpoint of a mode and corner.
set folder $::env(VT_SIGNOFF_TIMING)
set worst_gap [dict create max -1e30 min -1e30]
foreach {scene mode corner side} {SS func SS max SS_shift shift SS max FF func FF min FF_shift shift FF min} {
  set table $folder/$mode/$corner/sta.tsv
  if {![file readable $table]} {
    close $out
    error "sign-off's timing table $table cannot be read"
  }
  set signoff [dict create]
  set file [open $table]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
      set endpoint [lindex $fields 5]
      set slack [expr {1000.0 * [lindex $fields 4]}]
      if {![dict exists $signoff $endpoint] || $slack < [dict get $signoff $endpoint]} {
        dict set signoff $endpoint $slack
      }
    }
  }
  close $file
  if {[dict size $signoff] == 0} {
    close $out
    error "sign-off's timing table $table has no $side slack rows"
  }
  set signoff_worst [lrange [lsort -real -stride 2 -index 1 $signoff] 0 39]
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  puts $out "\n$kind, scene $scene against sign-off's $mode/$corner: endpoint, flow ps, sign-off ps, flow less sign-off"
  set rows {}
  foreach entry [worst_endpoints $scene $side 20] {
    lassign $entry endpoint flow
    lappend rows [list $endpoint $flow [expr {[dict exists $signoff $endpoint] ? [dict get $signoff $endpoint] : ""}] flow]
  }
  foreach {endpoint slack} $signoff_worst {
    if {$endpoint in [lmap row $rows {lindex $row 0}]} {
      continue
    }
    lappend rows [list $endpoint [endpoint_slack $scene $side $endpoint] $slack signoff]
  }
  set missing 0
  set gaps {}
  foreach row $rows {
    lassign $row endpoint flow slack source
    if {$flow eq "" || $slack eq ""} {
      incr missing
      puts $out [format "  %-60s %8s %8s  not timed by %s" $endpoint $flow $slack [expr {$flow eq "" ? "the flow" : "sign-off"}]]
      continue
    }
    set gap [expr {$flow - $slack}]
    lappend gaps $gap
    puts $out [format "  %-60s %8.1f %8.1f %8.1f  (%s's worst)" $endpoint $flow $slack $gap $source]
  }
  if {[llength $gaps] == 0} {
    close $out
    error "no endpoint of scene $scene was timed by both"
  }
  set largest [tcl::mathfunc::max {*}$gaps]
  set smallest [tcl::mathfunc::min {*}$gaps]
  dict set worst_gap $side [expr {max([dict get $worst_gap $side], $largest)}]
  set text [format "%s %s: flow less sign-off from %.1f to %.1f ps over %d endpoints, %d timed by one only" \
    $kind $scene $smallest $largest [llength $gaps] $missing]
  puts $out "  $text"
  puts "survey: gap $text"
}
set text [format "flow more optimistic than sign-off by at most %.1f ps in setup, %.1f ps in hold" \
  [dict get $worst_gap max] [dict get $worst_gap min]]
puts $out "\n$text"
puts "survey: $text"
close $out
