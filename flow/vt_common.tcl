source [file join [file dirname [info script]] corners.tcl]

proc load_routed {db spef} {
  read_db $db
  read_sdc $::env(SDC_FILE)
  set_wire_values
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_shift_constraints
  foreach scene {SS FF SS_shift FF_shift} {
    read_spef -corner $scene $spef
  }
  set ::block [ord::get_db_block]
}

# flavour of a master: R, L, SL, or other for macros and masters of no flavour
proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return other
}

# the same cell and size in another flavour
proc twin_of {master vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$vt
}

proc is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} $master
}

proc is_clock_gate_master {master} {
  string match ICG* $master
}

# the scan enable and test mode trees: buffers and inverters that carry the ports to their loads,
# found as the clock tree stage finds them
# case analysis holds these trees constant, so the timer shows no slack through them
proc held_tree_cells {ports} {
  set cells {}
  set pending [lmap port $ports {[$::block findBTerm $port] getNet}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [is_clock_gate_master [$master getName]]} {
        continue
      }
      set outputs {}
      set inputs 0
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend outputs $pin
        } elseif {[$pin isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend cells [$inst getName]
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  return $cells
}

# the cells that drive each root clock gate's enable: the OR gate and any buffers and inverters
# between it and the gate (review R13), found as the clock tree stage finds them
proc root_enable_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![regexp {^u_clkctl\.u_icg_\w+\.} [$inst getName]] || ![is_clock_gate_master [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm ENA] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isSequential] || [is_clock_gate_master [[$driver getMaster] getName]]} {
        break
      }
      lappend cells [$driver getName]
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[string match OR* [[$driver getMaster] getName]] || [llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $cells
}

# why a cell keeps its flavour, or "" for a candidate
# The checks follow the order of the specification: physical and macro cells, clock gates and the
# cells of the clock network, the scan enable and test mode trees, the root gate enables, dont_touch
# cells, and the synchronizers' flip-flops, whose flavour sets how fast they resolve.
proc keep_reason {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[vt_of $name] eq "other" || [is_physical $name]} {
    return physical
  }
  if {[is_clock_gate_master $name] || [dict exists $::clock_cells [$inst getName]]} {
    return clock
  }
  if {[dict exists $::held_cells [$inst getName]]} {
    return scan_tree
  }
  if {[dict exists $::enable_cells [$inst getName]]} {
    return root_enable
  }
  if {[$inst isDoNotTouch]} {
    return dont_touch
  }
  if {[$master isSequential] && [regexp {_sync\.stage\d} [$inst getName]]} {
    return synchronizer
  }
  return ""
}

# the clock network: every combinational cell and clock gate from the clock ports down to the
# registers' and macros' clock pins, found by following the nets forward; registers and macros end it
proc clock_network_cells {ports} {
  set cells [dict create]
  set pending [lmap port $ports {[$::block findBTerm $port] getNet}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]] || [$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![is_clock_gate_master [$master getName]]} {
        continue
      }
      # a clock gate carries the clock only from its clock pin
      if {[is_clock_gate_master [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend pending [$pin getNet]
        }
      }
    }
  }
  return $cells
}

proc class_cells {} {
  set ::clock_cells [clock_network_cells {clk pclk}]
  set ::held_cells [dict create]
  foreach name [held_tree_cells {scan_en test_mode}] {
    dict set ::held_cells $name 1
  }
  set ::enable_cells [dict create]
  foreach name [root_enable_cells] {
    dict set ::enable_cells $name 1
  }
}

# worst setup slack through a cell in ps: the least over its pins but the clock pin, in all scenes
# (the slow corner binds in both modes), so that a register counts the paths into it and out of it;
# an unconstrained cell gives a very large value
proc cell_setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# largest delay of a cell in ps: latest output arrival less the latest input arrival, or for a
# register less its clock pin's arrival
proc cell_delay {inst} {
  set in_arrival -1e30
  set out_arrival -1e30
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set out_arrival [expr {max($out_arrival, $arrival)}]
    } elseif {!$sequential || [[$iterm getMTerm] getName] eq "CLK"} {
      set in_arrival [expr {max($in_arrival, $arrival)}]
    }
  }
  if {$in_arrival < -1e20 || $out_arrival < -1e20} {
    return 0.0
  }
  return [expr {max(0.0, $out_arrival - $in_arrival)}]
}

# leakage of an instance in W, at the slow corner, from the power engine's state probabilities
proc cell_leakage {inst} {
  lindex [sta::instance_power [sta::db_inst_to_sta $inst] [sta::find_scene SS]] 2
}

# leakage of the lvt and slvt cells by class: candidates, and each reason to keep a flavour
proc leakage_by_class {} {
  set leak [dict create]
  set count [dict create]
  foreach inst [$::block getInsts] {
    set vt [vt_of [[$inst getMaster] getName]]
    if {$vt ni {L SL} || [is_physical [[$inst getMaster] getName]]} {
      continue
    }
    set class [keep_reason $inst]
    if {$class eq ""} {
      set class candidate
    }
    set key "$vt $class"
    dict set leak $key [expr {([dict exists $leak $key] ? [dict get $leak $key] : 0.0) + [cell_leakage $inst]}]
    dict incr count $key
  }
  join [lmap key [lsort [dict keys $leak]] {format "%s %d cells %.4f mW" $key [dict get $count $key] \
    [expr {1e3 * [dict get $leak $key]}]}] ", "
}

# worst slew against its limit: cell pins (320 ps) and macro input pins (227 ps), from the libraries
proc slew_survey {} {
  set result [dict create cell {0 ""} macro {0 ""}]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    if {[is_physical [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "macro" && ![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        continue
      }
      set limit [expr {$kind eq "macro" ? 227.0 : 320.0}]
      set ratio [expr {$slew / $limit}]
      if {$ratio > [lindex [dict get $result $kind] 0]} {
        dict set result $kind [list $ratio [get_full_name $pin] $slew $limit]
      }
    }
  }
  return $result
}

proc format_slew {entry} {
  lassign $entry ratio pin slew limit
  if {$pin eq ""} {
    return "none"
  }
  format "%.1f ps of %.0f ps (%.3f) at %s" $slew $limit $ratio [string map {\\ {}} $pin]
}

# worst endpoints of a scene: list of {endpoint slack_ps}
proc worst_endpoints {scene side count} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count $count \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    lappend rows [list [string map {\\ {}} [get_full_name [[$path_end path] pin]]] \
      [sta::time_sta_ui [$path_end slack]]]
  }
  lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]
}

# slack of one endpoint in a scene, in ps, or "" where the flow finds no path to it
proc endpoint_slack {scene side endpoint} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
  if {$pin eq ""} {
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {$port eq ""} {
      return ""
    }
    set ends [find_timing_paths -path_delay $side -scenes $scene -to $port -group_path_count 1]
  } else {
    set ends [find_timing_paths -path_delay $side -scenes $scene -to $pin -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    return ""
  }
  sta::time_sta_ui [[lindex $ends 0] slack]
}
