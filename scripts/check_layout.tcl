source [file join [file dirname [info script]] .. flow settings.tcl]

set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "ok: $message"
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc plain {name} {
  string map {\\ {}} $name
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# routing layers
# The flow's setting and the database must both give signals M2 to M7.
if {$signal_layers ne "M2-M7"} {
  fail "flow setting signal_layers is $signal_layers, not M2-M7"
}
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set min_name [expr {$min_layer > 0 ? [[$tech findRoutingLayer $min_layer] getName] : "unset"}]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
if {$min_name ne "M2" || $max_name ne "M7"} {
  fail "signal routing layers are $min_name to $max_name, not M2 to M7"
} else {
  pass "signal routing layers M2 to M7"
}

# macros
set bank_macros [dict create]
set source_macros [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [plain [$inst getName]]
  if {[regexp $refbuf_macro_regexp $name -> bank half]} {
    dict set bank_macros $bank,$half $inst
  } elseif {[regexp $srcbuf_macro_regexp $name -> index]} {
    dict set source_macros $index $inst
  } else {
    fail "macro $name is neither a bank macro nor a source macro"
  }
}
if {[llength $macros] != 18 || [dict size $bank_macros] != 16 || [dict size $source_macros] != 2} {
  fail "found [llength $macros] macros ([dict size $bank_macros] bank, [dict size $source_macros] source), expected 18 (16 and 2)"
}

set grid [$tech getManufacturingGrid]
if {$grid <= 0} {
  fail "the technology has no manufacturing grid"
  set grid 1
}
set macro_failures $failures
foreach inst $macros {
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name at ([um [$box xMin]], [um [$box yMin]]) is not inside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name at ([um $x], [um $y]) is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [[$other getBBox] xMin] [[$other getBBox] yMin] \
        [[$other getBBox] xMax] [[$other getBBox] yMax]]} {
      fail "macro $name overlaps [plain [$other getName]]"
    }
  }
}

# Half A is mirrored so its pins face east, half B is not, and the two face each other across the
# bank's channel. Banks 0 to 3 stand on the north edge, 4 to 7 on the south edge.
set channel_min [expr {round(9.9 * $dbu)}]
set channel_max [expr {round(10.1 * $dbu)}]
for {set bank 0} {$bank < 8} {incr bank} {
  if {![dict exists $bank_macros $bank,0] || ![dict exists $bank_macros $bank,1]} {
    fail "bank $bank has no pair of macros"
    continue
  }
  set left [dict get $bank_macros $bank,0]
  set right [dict get $bank_macros $bank,1]
  foreach {inst orientation} [list $left MY $right R0] {
    if {[$inst getOrient] ne $orientation} {
      fail "macro [plain [$inst getName]] is [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    if {$bank < 4 && [$box yMax] != [$core yMax]} {
      fail "macro [plain [$inst getName]] of bank $bank is not on the north core edge"
    }
    if {$bank >= 4 && [$box yMin] != [$core yMin]} {
      fail "macro [plain [$inst getName]] of bank $bank is not on the south core edge"
    }
  }
  set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
  if {$gap < $channel_min || $gap > $channel_max || [[$right getBBox] yMin] != [[$left getBBox] yMin]} {
    fail "bank $bank macros do not face each other across a 10 um channel (gap [um $gap] um)"
  }
}
foreach {index orientation} {0 MY 1 R0} {
  if {[dict exists $source_macros $index]} {
    set inst [dict get $source_macros $index]
    if {[$inst getOrient] ne $orientation} {
      fail "source macro [plain [$inst getName]] is [$inst getOrient], not $orientation"
    }
  }
}
if {$failures == $macro_failures} {
  pass "18 macros inside the core, on grid, fixed, in their orientations and rows"
}

# regions between and beside the macro rows
set band_ly [$core yMin]
set band_uy [$core yMax]
set rows_east [$core xMin]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_ly [expr {max($band_ly, [$box yMax])}]
    set rows_east [expr {max($rows_east, [$box xMax])}]
  } elseif {[$box yMax] == [$core yMax]} {
    set band_uy [expr {min($band_uy, [$box yMin])}]
    set rows_east [expr {max($rows_east, [$box xMax])}]
  }
}

# outline
if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / [$core dx] / [$core dy]}]
  if {abs($utilization - 52.0) > 1.0} {
    fail [format "utilization %.2f %% is outside 52 +- 1 %%" $utilization]
  } else {
    pass [format "utilization %.2f %% (cells, taps and macros over the core)" $utilization]
  }
  set aspect [expr {double([$core dx]) / [$core dy]}]
  if {abs($aspect - 1.6) > 0.1} {
    fail [format "core aspect %.3f is outside 1.6 +- 0.1" $aspect]
  } else {
    pass [format "core aspect %.3f (%s x %s um)" $aspect [um [$core dx]] [um [$core dy]]]
  }
}

if {$stage eq "placed"} {
  # keep-outs
  set halo [expr {round($macro_halo * $dbu)}]
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [plain [$inst getName]] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      if {[overlaps $box {*}[lrange $keepout 1 4]]} {
        if {$intruders < 10} {
          fail "cell [plain [$inst getName]] lies in the keep-out of [lindex $keepout 0]"
        }
        incr intruders
      }
    }
  }
  if {$intruders > 10} {
    fail "$intruders cells lie in macro keep-outs in all"
  } elseif {$intruders == 0} {
    pass "macro keep-outs ([um $halo] um) hold no cell"
  }

  # pins by edge
  set edges {
    {fill_* west band} {src_* west band} {job_* north east} {res_* east any}
    {psel south east} {penable south east} {pwrite south east} {paddr* south east} {pwdata* south east}
    {prdata* south east} {pready south east} {pslverr south east} {clk south east} {rst_n south east}
    {pclk south east} {presetn south east} {scan_en south east} {test_mode south east}
    {scan_in* south east} {scan_out* south east}
  }
  set pin_failures $failures
  set pin_count 0
  foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set rule ""
    foreach edge $edges {
      if {[string match [lindex $edge 0] $name]} {
        set rule $edge
        break
      }
    }
    if {$rule eq ""} {
      fail "port $name has no edge"
      continue
    }
    lassign $rule pattern side span
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      fail "port $name has [llength $pins] pins"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    set direction [$layer getDirection]
    switch $side {
      west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set across HORIZONTAL}
      east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set across HORIZONTAL}
      north {set on_edge [expr {[$box yMax] == [$die yMax]}]; set across VERTICAL}
      south {set on_edge [expr {[$box yMin] == [$die yMin]}]; set across VERTICAL}
    }
    if {!$on_edge} {
      fail "port $name at ([um [$box xMin]], [um [$box yMin]]) is not on the $side edge"
    } elseif {$direction ne $across} {
      fail "port $name is on [$layer getName], which does not run across the $side edge"
    } elseif {$span eq "band" && ([$box yMin] < $band_ly || [$box yMax] > $band_uy)} {
      fail "port $name at y [um [$box yMin]] is outside the band between the macro rows"
    } elseif {$span eq "east" && [$box xMin] < $rows_east} {
      fail "port $name at x [um [$box xMin]] is west of the east region"
    }
    incr pin_count
  }
  if {$failures == $pin_failures} {
    pass "$pin_count ports on their edges"
  }

  # scan
  # Only buffers and inverters (one input, one output) may stand between a chain's stages.
  proc single_input {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      return ""
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
      return [lindex $outputs 0]
    }
    return ""
  }

  # scan inputs and output ports reached from a net through buffers and inverters
  proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain [$bterm getName]]]} {
          lappend found [list port [plain [$bterm getName]]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } else {
          set output [single_input $inst]
          if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    return $found
  }

  # port a pin is driven from, through buffers, inverters and, for clocks, clock gates
  proc source_port {iterm through_gates} {
    set inversions 0
    for {set depth 0} {$depth < 100} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return {}
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [plain [$bterm getName]] $inversions]
        }
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        return {}
      }
      if {$through_gates && [string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
        set iterm [$driver findITerm CLK]
        continue
      }
      if {[single_input $driver] eq ""} {
        return {}
      }
      if {[string match *INV* [[$driver getMaster] getName]]} {
        incr inversions
      }
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
    }
    return {}
  }

  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match $clock_gate_pattern [$master getName]]} {
      continue
    }
    if {[$master findMTerm SI] eq "NULL"} {
      fail "flop [plain [$inst getName]] ([$master getName]) is no scan flop"
      continue
    }
    lappend flops $inst
  }

  set expected_chains {}
  dict for {clock count} $scan_chains_per_clock {
    for {set index 0} {$index < $count} {incr index} {
      lappend expected_chains $clock
    }
  }
  set ports [dict create]
  set scan_ports 0
  foreach bterm [$block getBTerms] {
    dict set ports [plain [$bterm getName]] $bterm
    if {[string match scan_in* [plain [$bterm getName]]]} {
      incr scan_ports
    }
  }
  if {$scan_ports != 9 || [llength $expected_chains] != 9} {
    fail "$scan_ports scan inputs and [llength $expected_chains] chains in the flow's settings, expected 9"
  }

  set chain_of [dict create]
  set lengths [dict create]
  set scan_failures $failures
  for {set chain 0} {$chain < [llength $expected_chains]} {incr chain} {
    set clock [lindex $expected_chains $chain]
    if {![dict exists $ports scan_in\[$chain\]] || [[dict get $ports scan_in\[$chain\]] getNet] eq "NULL"} {
      fail "chain $chain has no scan_in port or net"
      continue
    }
    set net [[dict get $ports scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set after scan_in\[$chain\]
        if {$last ne ""} {
          set after [plain [$last getName]]
        }
        fail "chain $chain forks or breaks after $after: [llength $loads] scan loads"
        break
      }
      lassign [lindex $loads 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on $item, not scan_out\[$chain\]"
        }
        break
      }
      set name [plain [$item getName]]
      if {[dict exists $chain_of $name]} {
        fail "flop $name is on chain [dict get $chain_of $name] and chain $chain"
        break
      }
      dict set chain_of $name $chain
      set flop_clock [lindex [source_port [$item findITerm CLK] 1] 0]
      if {$flop_clock ne $clock} {
        fail "flop $name on chain $chain is clocked from '$flop_clock', not $clock"
      }
      incr length
      set last $item
      set net [[$item findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain breaks at $name, whose QN is open"
        break
      }
    }
    if {$last ne "" && [regexp $sync_first_stage_regexp [plain [$last getName]]]} {
      fail "chain $chain ends on synchronizer first stage [plain [$last getName]]"
    }
    dict lappend lengths $clock $length
  }
  # A spare flop is on no chain. It passes only with its clock on the net of its cluster's tie cell or,
  # where the ECO table uses it, on the leaf net that the table gives, which must also clock chained flops.
  set table [expr {[info exists ::env(LAYOUT_ECO_TABLE)] ? $::env(LAYOUT_ECO_TABLE) : ""}]
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  set eco_leaves [dict create]
  if {$table ne "" && [catch {exec $python [file join [file dirname [info script]] eco_table.py] $table} text]} {
    fail "the ECO table cannot be read: $text"
  } elseif {$table ne ""} {
    foreach line [split $text \n] {
      lassign [split $line \t] instance pin from_net to_net
      if {$pin eq "CLK" && [string match spare_* $instance]} {
        dict set eco_leaves $instance $to_net
      }
    }
  }
  set spare_flops 0
  set used_flops 0
  set leaves_checked [dict create]
  foreach inst $flops {
    set name [plain [$inst getName]]
    if {[dict exists $chain_of $name]} {
      continue
    }
    if {![string match spare_* $name]} {
      fail "flop $name is on no chain"
      continue
    }
    if {![regexp {^spare_([0-9]+)_} $name -> cluster]} {
      fail "spare flop $name is on no chain and names no cluster"
      continue
    }
    set tie [$block findInst spare_${cluster}_tie]
    set tie_net NULL
    if {$tie ne "NULL" && [$tie getFirstOutput] ne "NULL"} {
      set tie_net [[$tie getFirstOutput] getNet]
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_name [expr {$clock_net eq "NULL" ? "open" : "on [plain [$clock_net getName]]"}]
    if {[dict exists $eco_leaves $name]} {
      dict set leaves_checked $name 1
      set leaf [dict get $eco_leaves $name]
      set chained 0
      if {$clock_net ne "NULL"} {
        foreach iterm [$clock_net getITerms] {
          if {[dict exists $chain_of [plain [[$iterm getInst] getName]]]} {
            incr chained
          }
        }
      }
      if {$clock_net eq "NULL" || [plain [$clock_net getName]] ne $leaf} {
        fail "used spare flop $name is on no chain and its CLK is $clock_name, not on $leaf as the ECO table gives"
      } elseif {$chained == 0} {
        fail "used spare flop $name is clocked from $leaf, which clocks no chained flop"
      } else {
        incr used_flops
      }
      continue
    }
    if {$tie_net ne "NULL" && $clock_net eq $tie_net} {
      incr spare_flops
      continue
    }
    fail "spare flop $name is on no chain and its CLK is $clock_name, not on the net of spare_${cluster}_tie"
  }
  dict for {clock chain_lengths} $lengths {
    set sorted [lsort -integer $chain_lengths]
    if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
      fail "chains on $clock are unbalanced: $chain_lengths flops"
    }
  }
  if {$failures == $scan_failures} {
    pass "[dict size $chain_of] scan flops on 9 chains, each on one clock: $lengths"
  }
  if {$spare_flops > 0} {
    pass "$spare_flops spare flops on no chain, each with its CLK on its cluster's tie net"
  }
  if {$used_flops > 0} {
    pass "$used_flops used spare flops on no chain, each with its CLK on the leaf net of the ECO table"
  }
  dict for {name leaf} $eco_leaves {
    if {![dict exists $leaves_checked $name]} {
      fail "the ECO table clocks $name, which is no spare flop off the chains in the database"
    }
  }

  # clock gate test enables
  set gate_count 0
  foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    incr gate_count
    lassign [source_port [$inst findITerm SE] 0] port inversions
    if {$port ne "scan_en" || $inversions % 2 != 0} {
      fail "clock gate [plain [$inst getName]] has its test enable driven from '$port', not scan_en"
    }
  }
  if {$gate_count == 0} {
    fail "no clock gates found"
  } else {
    pass "$gate_count clock gates checked for scan_en on their test enables"
  }
}

if {$failures > 0} {
  puts "check_layout $stage: $failures failures"
  exit 1
}
puts "check_layout $stage: pass"
