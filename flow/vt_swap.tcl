source [file join [file dirname [info script]] vt_common.tcl]

set setup_guard $::env(VT_SETUP_GUARD)
set hold_guard $::env(VT_HOLD_GUARD)
set slew_ratio $::env(VT_SLEW_RATIO)
set batch_size $::env(VT_BATCH)
set pass_factors $::env(VT_PASS_FACTORS)

# delay lost by a cell that takes a slower twin, as a share of its present delay
# An rvt driver gives about 22% slower edges than its lvt twin (review T1), and its loads' delays
# grow with its slew, so the estimate takes 30%; slvt to lvt about 20%, slvt to rvt 55%.
set loss_share {L,R 0.30 SL,L 0.20 SL,R 0.55}

load_routed $::env(VT_DB) $::env(VT_SPEF)
class_cells

set start_time [clock seconds]
set report [open $reports_dir/vt_swap.rpt w]
proc note {text} {
  puts $::report $text
  puts "vt_swap: $text"
  flush $::report
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# figures of the design as it stands
proc figures {} {
  dict create setup_ss [slack_ps SS max] setup_ss_shift [slack_ps SS_shift max] \
    hold_ff [slack_ps FF min] hold_ff_shift [slack_ps FF_shift min] \
    slew_ratio [format %.3f [expr {1.0 - [sta::max_slew_check_slack_limit]}]] \
    max_slew [sta::max_slew_violation_count] max_capacitance [sta::max_capacitance_violation_count] \
    max_fanout [sta::max_fanout_violation_count]
}

proc flavour_leakage {} {
  set result [dict create R 0.0 L 0.0 SL 0.0]
  set count [dict create R 0 L 0 SL 0]
  foreach inst [$::block getInsts] {
    set vt [vt_of [[$inst getMaster] getName]]
    if {$vt eq "other" || [is_physical [[$inst getMaster] getName]]} {
      continue
    }
    dict set result $vt [expr {[dict get $result $vt] + [cell_leakage $inst]}]
    dict incr count $vt
  }
  list $result $count
}

proc format_flavours {pair} {
  lassign $pair leak count
  set parts {}
  set total 0.0
  foreach vt {R L SL} {
    lappend parts [format "%s %d cells %.4f mW" $vt [dict get $count $vt] [expr {1e3 * [dict get $leak $vt]}]]
    set total [expr {$total + [dict get $leak $vt]}]
  }
  format "%s; total %.4f mW" [join $parts ", "] [expr {1e3 * $total}]
}

# what a batch must leave standing
# a floor falls to the start's figure where the start already misses the guard
set start_figures [figures]
set hold_floor_ff [expr {min($hold_guard, [dict get $start_figures hold_ff])}]
set hold_floor_ff_shift [expr {min($hold_guard, [dict get $start_figures hold_ff_shift])}]
set setup_floor_ss [expr {min($setup_guard, [dict get $start_figures setup_ss])}]
set setup_floor_ss_shift [expr {min($setup_guard, [dict get $start_figures setup_ss_shift])}]
set slew_floor [expr {max($slew_ratio, [dict get $start_figures slew_ratio])}]

proc broken {} {
  set reasons {}
  set now [figures]
  foreach {key floor} [list setup_ss $::setup_floor_ss setup_ss_shift $::setup_floor_ss_shift \
                          hold_ff $::hold_floor_ff hold_ff_shift $::hold_floor_ff_shift] {
    if {[dict get $now $key] < $floor} {
      lappend reasons "$key [dict get $now $key] ps below $floor ps"
    }
  }
  foreach key {max_slew max_capacitance max_fanout} {
    if {[dict get $now $key] > 0} {
      lappend reasons "$key [dict get $now $key] violations"
    }
  }
  if {[dict get $now slew_ratio] > $::slew_floor} {
    lappend reasons "slew at [dict get $now slew_ratio] of its limit, above $::slew_floor"
  }
  join $reasons "; "
}

note "database $::env(VT_DB), parasitics $::env(VT_SPEF)"
note "constraints $::env(SDC_FILE), $::env(SHIFT_SDC_FILE); threads $::env(FLOW_THREADS)"
note "setup guard $setup_guard ps, hold guard $hold_guard ps, slew within $slew_ratio of its limit,\
  batches of $batch_size, passes at $pass_factors times the estimated loss"
note "kept: [dict size $clock_cells] cells of the clock network, [dict size $held_cells] cells of the scan enable and test mode trees,\
  [dict size $enable_cells] root gate enable cells ([lsort [dict keys $enable_cells]])"
set start_leakage [flavour_leakage]
note "before: [format_flavours $start_leakage]"
note "before: lvt and slvt leakage by class: [leakage_by_class]"
note "before: $start_figures"
set start_slews [slew_survey]
note "before: worst slew on cell pins [format_slew [dict get $start_slews cell]]"
note "before: worst slew on macro inputs [format_slew [dict get $start_slews macro]]"
set reason [broken]
if {$reason ne ""} {
  note "the start database already breaks a floor: $reason"
  error "the start database already breaks a floor: $reason"
}

# leakage of each master's twins, measured once on one instance of each master
set twin_leakage [dict create]
proc leakage_share {inst master target} {
  set key "$master,$target"
  if {![dict exists $::twin_leakage $key]} {
    set sta_inst [sta::db_inst_to_sta $inst]
    set before [cell_leakage $inst]
    replace_cell $sta_inst [twin_of $master $target]
    set after [cell_leakage $inst]
    replace_cell $sta_inst $master
    dict set ::twin_leakage $key [expr {$before > 0 ? $after / $before : 1.0}]
  }
  dict get $::twin_leakage $key
}

# candidates: name, flavour, target flavour, leakage saved (W), estimated loss (ps)
set candidates {}
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set vt [vt_of $master]
  if {$vt ni {L SL}} {
    continue
  }
  set reason [keep_reason $inst]
  if {$reason ne ""} {
    dict incr kept "$vt $reason"
    continue
  }
  set delay [cell_delay $inst]
  set leak [cell_leakage $inst]
  foreach target [expr {$vt eq "SL" ? {R L} : {R}}] {
    if {[get_lib_cells -quiet [twin_of $master $target]] eq ""} {
      continue
    }
    set loss [expr {max(0.5, [dict get $loss_share $vt,$target] * $delay)}]
    set saved [expr {$leak * (1.0 - [leakage_share $inst $master $target])}]
    lappend candidates [list [$inst getName] $vt $target $saved $loss [expr {$saved / $loss}]]
  }
}
note "kept by reason: [lsort [dict keys $kept]] ([dict values $kept])"
# slvt first, then by leakage saved per ps, then by name so that the order never depends on the run
# An slvt cell's rvt entry comes just before its lvt entry, so that the slower twin is tried first.
set candidates [lsort -dictionary -index 0 $candidates]
set candidates [lsort -real -decreasing -index 5 $candidates]
set slvt_order {}
foreach candidate [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $candidates SL] R] {
  lappend slvt_order $candidate {*}[lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $candidates SL] \
    [lindex $candidate 0]]
}
set slvt_order [lsearch -all -inline -not -exact $slvt_order {}]
set seen [dict create]
set ordered {}
foreach candidate [concat $slvt_order [lsearch -all -inline -index 1 $candidates SL] \
                     [lsearch -all -inline -index 1 $candidates L]] {
  set key [lindex $candidate 0],[lindex $candidate 2]
  if {![dict exists $seen $key]} {
    dict set seen $key 1
    lappend ordered $candidate
  }
}
set candidates $ordered
note "[llength $candidates] candidate swaps of [llength [lsort -unique [lmap c $candidates {lindex $c 0}]]] cells"

set swapped [dict create]
set undone 0
set undone_cells 0
set batches 0
set rejected [dict create]

proc apply_batch {batch} {
  foreach entry $batch {
    lassign $entry name vt target
    set inst [$::block findInst $name]
    replace_cell [sta::db_inst_to_sta $inst] [twin_of [[$inst getMaster] getName] $target]
  }
}

proc undo_batch {batch} {
  foreach entry $batch {
    lassign $entry name vt target
    set inst [$::block findInst $name]
    replace_cell [sta::db_inst_to_sta $inst] [twin_of [[$inst getMaster] getName] $vt]
  }
}

# the batch's cells on what now breaks a floor: on the worst paths below a timing floor, and as
# drivers of a net whose slew is above its floor
proc culprits {batch} {
  set in_batch [dict create]
  foreach entry $batch {
    dict set in_batch [lindex $entry 0] $entry
  }
  set found [dict create]
  foreach {scene side floor} [list SS max $::setup_floor_ss SS_shift max $::setup_floor_ss_shift \
                                 FF min $::hold_floor_ff FF_shift min $::hold_floor_ff_shift] {
    if {[slack_ps $scene $side] >= $floor} {
      continue
    }
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -slack_max $floor \
        -group_path_count 100 -endpoint_path_count 4] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [set db_inst [sta::sta_to_db_inst $inst]] eq "NULL"} {
          continue
        }
        set name [$db_inst getName]
        if {[dict exists $in_batch $name]} {
          dict set found $name [dict get $in_batch $name]
        }
      }
    }
  }
  if {[expr {1.0 - [sta::max_slew_check_slack_limit]}] > $::slew_floor || [sta::max_slew_violation_count] > 0} {
    foreach entry $batch {
      set inst [$::block findInst [lindex $entry 0]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set master [[$load getInst] getMaster]
          set limit [expr {[$master isBlock] ? 227.0 : 320.0}]
          set slew [get_property [sta::db_to_sta_pin $load] slew_max]
          if {$slew ne "" && $slew / $limit > $::slew_floor} {
            dict set found [lindex $entry 0] $entry
          }
        }
      }
    }
  }
  dict values $found
}

# try a batch; what breaks a floor is undone cell by cell where the broken paths and nets name the
# batch's cells, and otherwise the batch is undone and tried in halves, down to single cells
proc try_batch {batch depth} {
  incr ::batches
  apply_batch $batch
  set rounds 0
  while {[set reason [broken]] ne ""} {
    set blamed [culprits $batch]
    if {[llength $blamed] == 0 || [incr rounds] > 20} {
      break
    }
    undo_batch $blamed
    incr ::undone_cells [llength $blamed]
    note "undone: [llength $blamed] cells of a batch of [llength $batch] on what broke a floor: $reason"
    set names [dict create]
    foreach entry $blamed {
      dict set names [lindex $entry 0] 1
      dict set ::blocked [lindex $entry 0] 1
    }
    set batch [lmap entry $batch {expr {[dict exists $names [lindex $entry 0]] ? [continue] : $entry}}]
  }
  if {$reason eq ""} {
    foreach entry $batch {
      dict set ::swapped [lindex $entry 0] [lrange $entry 1 2]
    }
    return
  }
  undo_batch $batch
  incr ::undone
  note "undone: batch of [llength $batch] at depth $depth: $reason"
  if {[llength $batch] == 1} {
    dict set ::rejected [lindex $batch 0 0],[lindex $batch 0 2] $reason
    note "kept: [lindex $batch 0 0] stays [lindex $batch 0 1] (tried [lindex $batch 0 2])"
    return
  }
  set half [expr {[llength $batch] / 2}]
  try_batch [lrange $batch 0 [expr {$half - 1}]] [expr {$depth + 1}]
  try_batch [lrange $batch $half end] [expr {$depth + 1}]
}

foreach factor $pass_factors {
  # cells undone on a broken path wait for the next pass, whose slacks are read anew
  set blocked [dict create]
  set pass_start [clock seconds]
  set batch {}
  set taken 0
  set chosen [dict create]
  foreach candidate $candidates {
    lassign $candidate name vt target saved loss
    if {[dict exists $swapped $name] || [dict exists $rejected $name,$target] || [dict exists $chosen $name] ||
        [dict exists $blocked $name]} {
      continue
    }
    set inst [$block findInst $name]
    set slack [cell_setup_slack $inst]
    if {$slack < $setup_guard + $factor * $loss} {
      continue
    }
    dict set chosen $name 1
    lappend batch [list $name $vt $target]
    if {[llength $batch] >= $batch_size} {
      try_batch $batch 0
      incr taken [llength $batch]
      set batch {}
      set chosen [dict create]
    }
  }
  if {[llength $batch] > 0} {
    try_batch $batch 0
    incr taken [llength $batch]
  }
  note "pass at $factor times the loss: $taken cells tried, [dict size $swapped] swapped so far,\
    $undone batches undone whole, $undone_cells cells undone on broken paths,\
    [expr {[clock seconds] - $pass_start}] s"
}

# last pass: the candidates left, one at a time in the same order, each kept only if no floor breaks
# Batches undo every cell of theirs on a broken path, though one of them may have been enough; single
# swaps find the rest of what the slack allows.
set pass_start [clock seconds]
set taken 0
set single_kept 0
foreach candidate $candidates {
  lassign $candidate name vt target saved loss
  if {[dict exists $swapped $name] || [dict exists $rejected $name,$target]} {
    continue
  }
  if {[cell_setup_slack [$block findInst $name]] < $setup_guard} {
    continue
  }
  incr taken
  set entry [list $name $vt $target]
  apply_batch [list $entry]
  if {[broken] eq ""} {
    dict set swapped $name [list $vt $target]
    incr single_kept
  } else {
    undo_batch [list $entry]
    dict set rejected $name,$target single
  }
}
note "pass one at a time: $taken cells tried, $single_kept swapped, [dict size $swapped] swapped so far,\
  [expr {[clock seconds] - $pass_start}] s"

# results
set counts [dict create]
dict for {name entry} $swapped {
  dict incr counts [join $entry ->]
}
note "swaps: [dict size $swapped] cells ([join [lmap {key count} $counts {expr {"$key $count"}}] {, }]),\
  $batches batches tried, $undone undone whole, $undone_cells cells undone on broken paths,\
  [dict size $rejected] swaps refused"
set end_leakage [flavour_leakage]
note "after: [format_flavours $end_leakage]"
note "after: lvt and slvt leakage by class: [leakage_by_class]"
set end_figures [figures]
note "after: $end_figures"
set end_slews [slew_survey]
note "after: worst slew on cell pins [format_slew [dict get $end_slews cell]]"
note "after: worst slew on macro inputs [format_slew [dict get $end_slews macro]]"
set reason [broken]
if {$reason ne ""} {
  error "the swapped design breaks a floor: $reason"
}

set file [open $reports_dir/vt_swaps.tsv w]
puts $file "instance\tfrom\tto"
foreach name [lsort -dictionary [dict keys $swapped]] {
  lassign [dict get $swapped $name] vt target
  puts $file "$name\t$vt\t$target"
}
close $file

# final views, as the flow's last stage writes them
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
note "views written in [expr {[clock seconds] - $start_time}] s"
close $report
puts "summary: vt_swap swapped [dict size $swapped] [join [lmap {key count} $counts {expr {"$key=$count"}}] { }]\
  leakage_mw [format %.4f [expr {1e3 * [tcl::mathop::+ {*}[dict values [lindex $start_leakage 0]]]}]]\
  -> [format %.4f [expr {1e3 * [tcl::mathop::+ {*}[dict values [lindex $end_leakage 0]]]}]]\
  setup_ss [dict get $end_figures setup_ss] hold_ff [dict get $end_figures hold_ff]"
