source [file join [file dirname [info script]] vt_common.tcl]

set critical_window $::env(SPARE_CRITICAL_PS)
set keepout [expr {round($::env(SPARE_KEEPOUT_UM) * 1000)}]
set row_reach $::env(SPARE_ROWS)
set x_reach [expr {round($::env(SPARE_REACH_UM) * 1000)}]

load_routed $::env(SPARE_DB) $::env(SPARE_SPEF)
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set report [open $reports_dir/spare_place.rpt w]
proc note {text} {
  puts $::report $text
  puts "spare_place: $text"
  flush $::report
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc figures {} {
  dict create setup_ss [slack_ps SS max] setup_ss_shift [slack_ps SS_shift max] \
    hold_ff [slack_ps FF min] hold_ff_shift [slack_ps FF_shift min] \
    max_slew [sta::max_slew_violation_count] max_capacitance [sta::max_capacitance_violation_count] \
    max_fanout [sta::max_fanout_violation_count]
}

set start_figures [figures]
note "before: $start_figures"
set start_slews [slew_survey]
note "before: worst slew on cell pins [format_slew [dict get $start_slews cell]]"
note "before: worst slew on macro inputs [format_slew [dict get $start_slews macro]]"

# cluster contents
set cluster_cells {
  ff0 SDFHx1 ff1 SDFHx1 xor XOR2xp5 and AND2x2 or OR2x2 aoi22 AOI22xp33 nand0 NAND2xp33 nand1 NAND2xp33
  nor0 NOR2xp33 nor1 NOR2xp33 buf BUFx2 oai21 OAI21xp33 inv0 INVx1 inv1 INVx1 tie TIELOx1
}
foreach {cell kind} $cluster_cells {
  if {[$db findMaster ${kind}_ASAP7_75t_R] eq "NULL"} {
    error "no master ${kind}_ASAP7_75t_R"
  }
}

# registers and macros for the cluster points
set core [$block getCoreArea]
set register_file $results_dir/spare_registers.csv
set macro_file $results_dir/spare_macros.csv
set out [open $register_file w]
puts $out "name,x,y,region"
set register_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [is_clock_gate_master [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set region [regexp {^u_(ctrl|shear|apb)\.} [$inst getName]]
  puts $out "[plain_name [$inst getName]],[um [expr {([$box xMin] + [$box xMax]) / 2}]],[um [expr {([$box yMin] + [$box yMax]) / 2}]],$region"
  incr register_count
}
close $out
set out [open $macro_file w]
puts $out "x0,y0,x1,y1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
  }
}
close $out

# points, chosen before anything is placed
set points_file $results_dir/spare_points.csv
set summary [exec $::env(PYTHON) [file join [file dirname [info script]] spare_points.py] \
  --registers $register_file --macros $macro_file \
  --core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] \
  --radius $::env(SPARE_PLAN_RADIUS_UM) --out $points_file]
note $summary
set points {}
set input [open $points_file]
gets $input
while {[gets $input line] >= 0} {
  lassign [split $line ,] cluster x y kind
  lappend points [list $cluster [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $kind]
}
close $input

# nets on paths near the worst setup slack
set worst_setup [expr {min([slack_ps SS max], [slack_ps SS_shift max])}]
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
      lappend critical_nets $net
      break
    }
  }
}

# their shapes on M1 to M3 and their cells, in bins of 2 um, with a margin
# Wires of every net on M1 and M2 are kept clear of a spare too, because they shut in its pins and
# the router cannot move them.
set bin 2000
proc add_box {index x0 y0 x1 y1 margin} {
  global bin
  upvar #0 $index boxes
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend boxes $bx,$by [list $x0 $y0 $x1 $y1]
    }
  }
}

proc wire_boxes {net layers} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in $layers} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

set near_critical [dict create]
set shape_count 0
foreach net $critical_nets {
  foreach box [wire_boxes $net {M1 M2 M3}] {
    add_box near_critical {*}$box $keepout
    incr shape_count
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    add_box near_critical [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout
  }
}
# the tie wires keep clear of these nets and of the clock network's, whose skew and insertion delay
# must not move
class_cells
set clock_nets [lmap port {clk pclk} {[$block findBTerm $port] getNet}]
foreach name [dict keys $clock_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend clock_nets [$iterm getNet]
    }
  }
}
set out [open $results_dir/spare_held_nets.txt w]
foreach net [lsort -unique [concat $critical_nets $clock_nets]] {
  puts $out [$net getName]
}
close $out
note "clock network: [llength $clock_nets] nets, whose wires the tie nets keep clear of too"
note "critical nets: [llength $critical_nets] nets on paths within $critical_window ps of the worst setup slack\
  ($worst_setup ps), $shape_count wire shapes on M1 to M3 and their cells kept [um $keepout] um from any spare"

set low_wires [dict create]
set low_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach box [wire_boxes $net {M1 M2}] {
    add_box low_wires {*}$box 0
    incr low_count
  }
}
note "$low_count wire shapes on M1 and M2 kept off the spares"

proc overlaps_any {index x0 y0 x1 y1} {
  global bin
  upvar #0 $index boxes
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $boxes $bx,$by]} {
        continue
      }
      foreach box [dict get $boxes $bx,$by] {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          return 1
        }
      }
    }
  }
  return 0
}

# a cell with shapes of its own on M2 keeps a further margin from the wires there
proc is_blocked {x0 y0 x1 y1 margin} {
  expr {[overlaps_any near_critical $x0 $y0 $x1 $y1] ||
    [overlaps_any low_wires [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]}
}

proc m2_margin {width} {
  expr {$width == $::flop_width ? $::m2_margin : 0}
}

set flop_width [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]
set m2_margin [expr {round($::env(SPARE_M2_MARGIN_UM) * $dbu)}]

# fill cells by row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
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

# free runs of a row: the stretches of touching fill cells, as {start end}
proc free_runs {y} {
  set runs {}
  set start -1
  set end -1
  foreach item [dict get $::spacers $y] {
    lassign $item x w
    if {$x == $end} {
      set end [expr {$x + $w}]
      continue
    }
    if {$start >= 0} {
      lappend runs [list $start $end]
    }
    set start $x
    set end [expr {$x + $w}]
  }
  if {$start >= 0} {
    lappend runs [list $start $end]
  }
  return $runs
}

# best place for a cell of this width near a point: {cost x y} or ""
proc find_site {width px py rows reach} {
  global spacers row_height site_width
  set best ""
  dict for {y items} $spacers {
    if {abs($y + $row_height / 2 - $py) > $rows * $row_height + $row_height / 2} {
      continue
    }
    foreach run [free_runs $y] {
      lassign $run start end
      if {$end - $start < $width || $end < $px - $reach || $start > $px + $reach} {
        continue
      }
      # sites of the run from the nearest to the point outwards
      set want [expr {$start + round(double($px - $width / 2 - $start) / $site_width) * $site_width}]
      set want [expr {min(max($want, $start), $end - $width)}]
      set sites [expr {($end - $width - $start) / $site_width}]
      for {set step 0} {$step <= 2 * $sites} {incr step} {
        set offset [expr {($step + 1) / 2 * $site_width * ($step % 2 ? 1 : -1)}]
        set x [expr {$want + $offset}]
        if {$x < $start || $x + $width > $end} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $px) + abs($y + $row_height / 2 - $py)}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        if {[is_blocked $x $y [expr {$x + $width}] [expr {$y + $row_height}] [m2_margin $width]]} {
          continue
        }
        set best [list $cost $x $y]
      }
    }
  }
  return $best
}

# take the fill cells under a new cell; the leftover sites are filled again later
set removed_fill [dict create]
proc take_sites {x y width} {
  global spacers removed_fill
  set kept {}
  foreach item [dict get $spacers $y] {
    lassign $item sx sw spacer
    if {$sx + $sw <= $x || $sx >= $x + $width} {
      lappend kept $item
      continue
    }
    if {$spacer ne "NULL"} {
      dict incr removed_fill [[$spacer getMaster] getName]
      odb::dbInst_destroy $spacer
    }
    if {$sx < $x} {
      lappend kept [list $sx [expr {$x - $sx}] NULL]
    }
    if {$sx + $sw > $x + $width} {
      lappend kept [list [expr {$x + $width}] [expr {$sx + $sw - $x - $width}] NULL]
    }
  }
  dict set spacers $y [lsort -integer -index 0 $kept]
}

# start instances keep their places through legalization
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# where a whole cluster fits near its point: the point itself, or the nearest point on a grid around
# it whose sites take all of its cells within the reach, as {x y}, or ""
set cluster_widths {}
foreach {cell kind_name} $cluster_cells {
  lappend cluster_widths [[$db findMaster ${kind_name}_ASAP7_75t_R] getWidth]
}
proc cluster_fits {px py row_reach x_reach} {
  global spacers cluster_widths
  set saved $spacers
  set fits 1
  foreach width $cluster_widths {
    set site [find_site $width $px $py $row_reach $x_reach]
    if {$site eq ""} {
      set fits 0
      break
    }
    lassign $site cost x y
    set kept {}
    foreach item [dict get $spacers $y] {
      lassign $item sx sw
      if {$sx + $sw <= $x || $sx >= $x + $width} {
        lappend kept $item
        continue
      }
      if {$sx < $x} {
        lappend kept [list $sx [expr {$x - $sx}] NULL]
      }
      if {$sx + $sw > $x + $width} {
        lappend kept [list [expr {$x + $width}] [expr {$sx + $sw - $x - $width}] NULL]
      }
    }
    dict set spacers $y [lsort -integer -index 0 $kept]
  }
  set spacers $saved
  return $fits
}

set shift_step [expr {round($::env(SPARE_SHIFT_STEP_UM) * $dbu)}]
set shift_most [expr {round($::env(SPARE_SHIFT_UM) * $dbu)}]
set shifts {}
for {set dx -$shift_most} {$dx <= $shift_most} {incr dx $shift_step} {
  for {set dy -$shift_most} {$dy <= $shift_most} {incr dy $shift_step} {
    if {hypot($dx, $dy) <= $shift_most} {
      lappend shifts [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
  }
}
set shifts [lsort -real -index 0 $shifts]

# clusters
set added {}
set tie_nets {}
set farthest {0 ""}
set moved_points 0
set largest_shift 0
set wide_clusters 0
foreach point $points {
  lassign $point cluster px py kind
  set reach ""
  foreach level {1 2 3} {
    set rows [expr {$row_reach * $level}]
    set across [expr {$x_reach * $level}]
    foreach shift $shifts {
      lassign $shift length dx dy
      if {[cluster_fits [expr {$px + $dx}] [expr {$py + $dy}] $rows $across]} {
        set reach [list $rows $across]
        if {$length > 0} {
          incr moved_points
          set largest_shift [expr {max($largest_shift, $length)}]
        }
        set px [expr {$px + $dx}]
        set py [expr {$py + $dy}]
        break
      }
    }
    if {$reach ne ""} {
      break
    }
  }
  if {$reach eq ""} {
    error "cluster $cluster finds no free sites for its cells within [expr {3 * $row_reach}] rows and\
      [um [expr {3 * $x_reach}]] um of any point within [um $shift_most] um of ([um $px], [um $py])"
  }
  if {[lindex $reach 0] > $row_reach} {
    incr wide_clusters
  }
  set tie_net [odb::dbNet_create $block spare_${cluster}_lo]
  lappend tie_nets $tie_net
  foreach {cell kind_name} $cluster_cells {
    set master [$db findMaster ${kind_name}_ASAP7_75t_R]
    set width [$master getWidth]
    set site [find_site $width $px $py {*}$reach]
    lassign $site cost x y
    take_sites $x $y $width
    set inst [odb::dbInst_create $block $master spare_${cluster}_$cell]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$cost > [lindex $farthest 0]} {
      set farthest [list $cost spare_${cluster}_$cell]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$cell eq "tie" && [$iterm isOutputSignal] || $cell ne "tie" && [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    lappend added $inst
  }
  $tie_net setDoNotTouch 1
}
note "$moved_points cluster points moved to where the whole cluster fits, at most [um $largest_shift] um;\
  $wide_clusters clusters spread beyond $row_reach rows and [um $x_reach] um"
note "placed [llength $added] cells in [llength $points] clusters; farthest cell\
  [um [lindex $farthest 0]] um (x plus y) from its point ([lindex $farthest 1])"
note "fill removed: [join [lmap {name count} [lsort -stride 2 -index 0 $removed_fill] {expr {"$name $count"}}] {, }]"

# legalization on free sites only
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $added {
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "[$inst getName] is [$inst getPlacementStatus] after legalization"
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}

# fill again
set fill_cells {}
foreach vt $vt_tags {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILLER_spare_ $fill_cells
check_placement
global_connect

# distance from every register to the nearest spare flip-flop, as placed
set flops {}
foreach inst $added {
  if {[[$inst getMaster] isSequential]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set largest {0 ""}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [is_clock_gate_master [$master getName]] ||
      [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 1e30
  foreach flop $flops {
    lassign $flop fx fy
    set distance [expr {hypot($x - $fx, $y - $fy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > [lindex $largest 0]} {
    set largest [list $nearest [plain_name [$inst getName]]]
  }
}
note "largest register distance to a spare flip-flop as placed: [um [lindex $largest 0]] um\
  ([lindex $largest 1]), over $register_count registers"
if {[lindex $largest 0] > 30 * $dbu} {
  error "a register lies [um [lindex $largest 0]] um from the nearest spare flip-flop, over 30 um"
}

# spare list
set out [open $results_dir/spares.csv w]
puts $out "instance,master,x_um,y_um,orient,tie_net"
foreach inst $added {
  lassign [$inst getLocation] x y
  set cluster [lindex [split [$inst getName] _] 1]
  puts $out "[$inst getName],[[$inst getMaster] getName],[um $x],[um $y],[$inst getOrient],spare_${cluster}_lo"
}
close $out

write_db $results_dir/spare_placed.odb
write_def $results_dir/spare_placed.def
close $report
puts "summary: spare_place [llength $points] clusters [llength $added] cells [llength $tie_nets] tie nets\
  largest_register_distance_um [um [lindex $largest 0]]"
