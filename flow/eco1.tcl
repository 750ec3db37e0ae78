source [file join [file dirname [info script]] corners.tcl]

# release 1.0 routed database and its parasitics
set base_dir $::env(ECO_BASE)
set eco_dir $::env(ECO_RESULTS)
set reports_dir $eco_dir/reports
file mkdir $reports_dir
read_db $base_dir/final.odb
set block [ord::get_db_block]
source $::env(ECO_PLAN)

proc read_parasitics {spef} {
  read_sdc $::env(SDC_FILE)
  foreach scene {SS FF} {
    read_spef -corner $scene $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_shift_constraints
  foreach scene {SS_shift FF_shift} {
    read_spef -corner $scene $spef
  }
}
read_parasitics $base_dir/final.spef

# worst slack into each changed pin, setup at SS and hold at FF, in both modes
proc point_slack {pin side scene} {
  sta::redirect_string_begin
  report_checks -to $pin -path_delay $side -scenes $scene -format end -digits 1
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*(?:\((?:MET|VIOLATED)\))?\s*$} $line -> required arrival slack]} {
      return $slack
    }
  }
  if {[regexp {No paths found} $text]} {
    return none
  }
  error "no slack read for $pin in $scene ($side):\n$text"
}

proc point_timing {label} {
  set figures {}
  foreach move $::eco_moves {
    lassign $move inst_name pin_name
    set pin "$inst_name/$pin_name"
    if {$inst_name eq "port"} {
      set pin $pin_name
    }
    foreach {scene side} {SS max SS_shift max FF min FF_shift min} {
      lappend figures [list $pin $scene $side [point_slack [get_pins -quiet $pin] $side $scene]]
    }
  }
  sta::redirect_file_begin $::reports_dir/eco1_paths_$label.rpt
  foreach move $::eco_moves {
    set pin "[lindex $move 0]/[lindex $move 1]"
    report_checks -to [get_pins $pin] -path_delay max -scenes {SS SS_shift} -fields {slew cap} -digits 1
    report_checks -to [get_pins $pin] -path_delay min -scenes {FF FF_shift} -fields {slew cap} -digits 1
  }
  sta::redirect_file_end
  return $figures
}

proc design_figures {} {
  list setup_ss [slack_ps SS max] setup_ss_shift [slack_ps SS_shift max] hold_ff [slack_ps FF min] \
    hold_ff_shift [slack_ps FF_shift min] hold_ss [slack_ps SS min] \
    max_slew [sta::max_slew_violation_count] max_capacitance [sta::max_capacitance_violation_count] \
    max_fanout [sta::max_fanout_violation_count]
}

set points_before [point_timing before]
set design_before [design_figures]
puts "eco1: before [join $design_before]"

# cells and nets by name, for the change report
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  list $cells $nets
}
lassign [snapshot $block] cells_before nets_before
global_route -start_incremental

# new cells and their nets
set db [ord::get_db]
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name source pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "$name is in the database already"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

proc find_or_create_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco1_* $name]} {
      error "the plan names net $name, which is not in the database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The flow keeps repair off the test_mode and scan_en trees, so a new load lifts that mark for its
# connection only.
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

foreach cell $eco_cells {
  lassign $cell name master_name source pins
  set inst [$block findInst $name]
  foreach pin $pins {
    lassign $pin pin_name net_name
    if {$net_name eq ""} {
      continue
    }
    connect_pin [$inst findITerm $pin_name] [find_or_create_net $block $net_name]
  }
}

# changed pins move to the new logic; what drove them before and now drives nothing goes
# Dead cells of the test_mode tree go too, although the flow marked them to keep.
set old_nets {}
foreach move $eco_moves {
  lassign $move inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin_name]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  connect_pin $iterm [find_or_create_net $block $net_name]
}

proc remove_dead_logic {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
    }
    set held {}
    foreach input $inputs {
      if {[$input isDoNotTouch]} {
        lappend held $input
        $input setDoNotTouch 0
      }
    }
    $net setDoNotTouch 0
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    foreach input $held {
      $input setDoNotTouch 1
    }
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_logic $input
  }
}
foreach net [lsort -unique $old_nets] {
  remove_dead_logic $net
}
global_connect

# placement in the fill
# Each new cell takes the place of filler and decap cells nearest the cells that it connects, and
# the sites that it leaves free get single-site fillers, so that no other cell moves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set spacers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend spacers $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y items} $spacers {
  dict set spacers $y [lsort -integer -index 0 $items]
}

# free sites left beside a new cell get the widest decap or filler cells that fit
set fill_count 0
proc add_fillers {block start end y orient vt} {
  global fill_count
  set added {}
  set x $start
  while {$x < $end} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
      if {[$master getWidth] <= $end - $x} {
        break
      }
    }
    incr fill_count
    set filler [odb::dbInst_create $block $master eco1_fill_$fill_count]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    lappend added [list $x [$master getWidth] $filler]
    incr x [$master getWidth]
  }
  return $added
}

proc place_in_fill {inst near_x near_y} {
  global spacers row_orient block site_width
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {y items} $spacers {
    if {abs($y - $near_y) > 20000} {
      continue
    }
    set run_start -1
    set run_end -1
    foreach item [concat $items {{-1 0 NULL}}] {
      lassign $item x w
      if {$x == $run_end} {
        set run_end [expr {$x + $w}]
        continue
      }
      if {$run_end - $run_start >= $width && $run_start >= 0} {
        set place [expr {$near_x - $width / 2}]
        set place [expr {$run_start + round(double($place - $run_start) / $site_width) * $site_width}]
        set place [expr {min(max($place, $run_start), $run_end - $width)}]
        set cost [expr {abs($place + $width / 2 - $near_x) + abs($y - $near_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $place $y]
        }
      }
      set run_start $x
      set run_end [expr {$x + $w}]
    }
  }
  if {$best eq ""} {
    error "no free sites near [$inst getName]"
  }
  lassign $best cost place y
  set orient [dict get $row_orient $y]
  set kept {}
  foreach item [dict get $spacers $y] {
    lassign $item x w spacer
    if {$x + $w <= $place || $x >= $place + $width} {
      lappend kept $item
      continue
    }
    set vt [string index [[$spacer getMaster] getName] end]
    odb::dbInst_destroy $spacer
    lappend kept {*}[add_fillers $block $x [expr {min($place, $x + $w)}] $y $orient $vt]
    lappend kept {*}[add_fillers $block [expr {max($place + $width, $x)}] [expr {$x + $w}] $y $orient $vt]
  }
  dict set spacers $y [lsort -integer -index 0 $kept]
  $inst setOrient $orient
  $inst setLocation $place $y
  $inst setPlacementStatus PLACED
  puts "eco1: [$inst getName] [[$inst getMaster] getName] at [expr {$place / 1000.0}] [expr {$y / 1000.0}] um,\
    [format %.2f [expr {$cost / 1000.0}]] um from where it was wanted"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A cell that drives a changed pin goes next to that pin's cell, and every other new cell next to the
# new cell that it drives, so that each cone stands together at its changed pin.
set wanted [dict create]
foreach move $eco_moves {
  lassign $move inst_name pin_name net_name
  if {$inst_name ne "port"} {
    dict set wanted $net_name [$block findInst $inst_name]
  }
}
foreach inst [lreverse $new_insts] {
  set net [output_net $inst]
  if {$net eq "NULL" || ![dict exists $wanted [$net getName]]} {
    error "[$inst getName] drives neither a changed pin nor a new cell"
  }
  lassign [[dict get $wanted [$net getName]] getLocation] near_x near_y
  place_in_fill $inst $near_x $near_y
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set wanted [[$iterm getNet] getName] $inst
    }
  }
}

# Where a new cell takes an existing net far from that net's driver, a buffer next to the driver
# carries it, so that no driver of the 1.0 layout gets a long new wire.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set buffer_count 0
set far_distance [expr {[info exists ::env(ECO_FAR_DISTANCE)] ? $::env(ECO_FAR_DISTANCE) : 15000}]
set borrowed {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match eco1_* [$net getName]]} {
      lappend borrowed $net
    }
  }
}
foreach net [lsort -unique $borrowed] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match eco1_cell_* [$inst getName]] && [$iterm isInputSignal]} {
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
        lappend far $iterm
      }
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  incr buffer_count
  set buffer [odb::dbInst_create $block $buffer_master eco1_buffer_$buffer_count]
  lappend new_insts $buffer
  set buffered [odb::dbNet_create $block eco1_buffered_$buffer_count]
  connect_pin [$buffer findITerm A] $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $far {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
    $iterm connect $buffered
  }
  place_in_fill $buffer $driver_x $driver_y
}
global_connect
check_placement

# changes, and the wires of every net whose pins changed
lassign [snapshot $block] cells_after nets_after
set added {}
set removed {}
set resized {}
set moved {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    lappend resized $name
  } elseif {[lrange [dict get $cells_before $name] 1 end] ne [lrange $cell 1 end]} {
    lappend moved $name
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}
set rerouted {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend rerouted $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco1_drc.rpt -verbose 1

# router checks
drt::check_drc -output_file $reports_dir/eco1_check.rpt -marker_name DRC
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "the design rule check left no markers category"
}
set violations [$category getMarkerCount]
set antennas [check_antennas -report_file $reports_dir/eco1_antennas.rpt]
set opens [check_wiring -verbose]

# views
# A failed route is kept under another name, so that make never takes it for the stage's result.
if {$violations > 0 || $antennas > 0 || $opens > 0} {
  write_db $eco_dir/final_failed.odb
  error "$violations design rule, $antennas antenna and $opens wiring faults after the ECO, see\
    $reports_dir/eco1_check.rpt and the log"
}
set physical_cells [list $tap_master]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master] && $master ni $physical_cells} {
    lappend physical_cells $master
  }
}
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $physical_cells $eco_dir/final.v

# extracted timing after the change
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_parasitics $eco_dir/final.spef
set points_after [point_timing after]
set design_after [design_figures]
sta::redirect_file_begin $reports_dir/eco1_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
sta::redirect_file_end

# change report
set report [open $reports_dir/eco1.rpt w]
puts $report "changes"
foreach {label items} [list "cells added" $added "cells removed" $removed "cells resized" $resized \
    "cells moved" $moved "nets rerouted" $rerouted] {
  puts $report [format "  %-30s %8d" $label [llength $items]]
}
puts $report ""
puts $report "changed pins, worst slack (ps) into each"
puts $report [format "  %-44s %-9s %-4s %8s %8s" pin scene side before after]
foreach before $points_before after $points_after {
  lassign $before pin scene side slack_before
  puts $report [format "  %-44s %-9s %-4s %8s %8s" $pin $scene $side $slack_before [lindex $after 3]]
}
puts $report ""
puts $report [format "%-32s %8s %8s" "design (ps, counts)" before after]
foreach {key value} $design_before {
  puts $report [format "  %-30s %8s %8s" $key $value [dict get $design_after $key]]
}
puts $report ""
puts $report "design rule violations after routing: $violations"
puts $report "antenna violations: $antennas"
puts $report "wiring faults: $opens"
puts $report ""
foreach name $added {
  puts $report "added $name [lindex [dict get $cells_after $name] 0] [lrange [dict get $cells_after $name] 1 end]"
}
foreach name $removed {
  puts $report "removed $name [lindex [dict get $cells_before $name] 0]"
}
foreach name $resized {
  puts $report "resized $name [lindex [dict get $cells_before $name] 0] [lindex [dict get $cells_after $name] 0]"
}
foreach name $moved {
  puts $report "moved $name"
}
foreach name $rerouted {
  puts $report "rerouted $name"
}
close $report
foreach key {max_slew max_capacitance max_fanout} {
  if {[dict get $design_after $key] > [dict get $design_before $key]} {
    error "the ECO adds $key violations, see $reports_dir/eco1_limits.rpt"
  }
}
puts "eco1: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
  [llength $moved] moved, [llength $rerouted] nets with new pins rerouted; $violations DRC violations"
