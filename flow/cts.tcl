source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

read_stage 7_repair
read_sdc $::env(SDC_FILE)
set_wire_values
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc is_clock_gate {inst} {
  string match $::clock_gate_pattern [[$inst getMaster] getName]
}

# root clock gates
# The gates go into the first rows above the clk pin, so the ungated trunk stays short and the three
# branches part at the root. Placement puts them at the centre of their loads instead.
set clock_pin [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]]
set root_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clkctl\.u_icg_\w+\.} [$inst getName]] && [is_clock_gate $inst]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 3} {
  error "expected 3 root clock gates, found [llength $root_gates]"
}
set root_gate_reach [expr {round(10.0 * $dbu)}]
set offset [expr {-([llength $root_gates] / 2)}]
foreach gate $root_gates {
  set away [distance [center [$gate getBBox]] $clock_pin]
  puts "root gate [$gate getName] is [um $away] um from the clk pin"
  if {$away > $root_gate_reach} {
    set width [[$gate getMaster] getWidth]
    $gate setLocation [expr {[lindex $clock_pin 0] + $offset * 2 * $width}] [$core yMin]
  }
  incr offset
}

# root gate enables
# The 1.15 GHz grade brings the cells that drive each root gate's enable, its OR gate and any buffers
# behind it, into the rows above the gate, so that the enable net stays short; placement left them
# by the enable flip-flops, up to 170 um away behind slew buffers. The reset term of each enable
# must reach the gate's latch within the cycle, or a one-cycle reset with the engine idle is lost.
set enable_cells {}
if {[info exists ::env(FLOW_ROOT_ENABLES_BESIDE)] && $::env(FLOW_ROOT_ENABLES_BESIDE)} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach gate $root_gates {
    set net [[$gate findITerm ENA] getNet]
    set level 1
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isSequential] || [is_clock_gate $driver]} {
        break
      }
      $driver setLocation [lindex [$gate getLocation] 0] [expr {[$core yMin] + $level * $row_height}]
      lappend enable_cells $driver
      incr level
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1 && ![string match OR* [[$driver getMaster] getName]]} {
        error "unexpected cell [$driver getName] ([[$driver getMaster] getName]) on a root gate's enable"
      }
      if {[string match OR* [[$driver getMaster] getName]]} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  if {[llength $enable_cells] < [llength $root_gates]} {
    error "found [llength $enable_cells] enable cells for [llength $root_gates] root gates"
  }
}
detailed_placement
foreach gate $root_gates {
  set away [distance [center [$gate getBBox]] $clock_pin]
  if {$away > $root_gate_reach} {
    error "root gate [$gate getName] landed [um $away] um from the clk pin"
  }
  $gate setPlacementStatus FIRM
  puts "root gate [$gate getName] at [um [lindex [$gate getLocation] 0]] [um [lindex [$gate getLocation] 1]],\
    [um $away] um from the clk pin"
}
foreach cell $enable_cells {
  set away [distance [center [$cell getBBox]] $clock_pin]
  if {$away > 2 * $root_gate_reach} {
    error "enable cell [$cell getName] landed [um $away] um from the clk pin"
  }
  $cell setPlacementStatus FIRM
  puts "enable cell [$cell getName] ([[$cell getMaster] getName]) [um $away] um from the clk pin"
}

# scan enable and test mode trees
# The repairs leave nets under case analysis alone and size their cells down freely, which broke
# the slew limit on the scan enable tree. Their slew is repaired with the case analysis lifted, and
# the trees are then kept from later repairs.
set held_ports {scan_en test_mode}
unset_case_analysis [get_ports $held_ports]
estimate_parasitics -placement
repair_design
proc scan_control_trees {ports} {
  set nets {}
  set cells {}
  set pending [lmap port $ports {[$::block findBTerm $port] getNet}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend nets [sta::db_net_to_sta $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [is_clock_gate $inst]} {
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
        lappend cells [sta::db_inst_to_sta $inst]
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  list $cells $nets
}
lassign [scan_control_trees $held_ports] held_cells held_nets
set_dont_touch $held_cells
set_dont_touch $held_nets
puts "scan enable and test mode trees: [llength $held_cells] cells kept from later repairs"

# port buffers
# Every port that switches gets a buffer of its own, which the placed design still lacks on some.
buffer_ports -inputs -outputs
detailed_placement

# channel registers
# The registers that drive a macro's inputs are found from its pins, and must lie in that macro's
# own channel.
set memory_gate [$block findInst u_clkctl.u_icg_mem.u_cell]
if {$memory_gate eq "NULL"} {
  error "memory root gate u_clkctl.u_icg_mem.u_cell not found"
}
set memory_clock [[$memory_gate findITerm GCLK] getNet]
set macros {}
set channel [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name [$inst getName]]
  if {[regexp $refbuf_macro_regexp $name -> bank]} {
    set owner "u_refbuf.g_bank\[$bank\]."
  } elseif {[regexp $srcbuf_macro_regexp $name]} {
    set owner u_srcbuf.
  } else {
    error "macro $name is neither a reference bank nor a source macro"
  }
  set inputs {}
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  set registers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set register [sta::sta_to_db_inst $cell]
    if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
      error "macro $name has an input driven from [get_full_name $cell], which is no register"
    }
    set register_name [plain_name [$register getName]]
    if {[string first $owner $register_name] != 0} {
      error "macro $name has an input driven from $register_name, outside its channel"
    }
    lappend registers $register
  }
  if {[llength $registers] == 0} {
    error "macro $name has no channel registers"
  }
  dict set channel $inst $registers
  lappend macros $inst
}
if {[llength $macros] != 18} {
  error "expected 18 macros, found [llength $macros]"
}

# macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked apart from their channel
# registers, which costs hold buffers on every macro input.
foreach macro $macros {
  set pin [$macro findITerm clk]
  if {[$pin getNet] ne $memory_clock} {
    error "macro [plain_name [$macro getName]] is not clocked by the memory root gate"
  }
  $pin disconnect
}

# clock tree
# The tree is built of LVT buffers. In RVT it was over 400 ps deep at SS, and the 5% derate on that
# depth cost hold buffers at every input port.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L -max_skew 30
set_propagated_clock [all_clocks]

# macro clock pins above their channel leaf nets
# A macro joins the tree one buffer above the nearest leaf net of its channel registers, on a net that
# at most one other macro has taken. The macro's inputs need 50 ps of hold against a register's 25 ps from clock
# to output at FF, so the macro is clocked a buffer delay ahead of its channel registers, which
# its inputs' setup slack allows and its read path gains. The leaf must reach the memory root gate
# through tree buffers alone: an inferred gate on the way would clock the macro only in the cycles that
# its registers load. The macro pin (25 fF) is several times the load of a leaf, so the buffer that
# drives it is made stronger.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc root_of_leaf {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {[is_clock_gate $driver]} {
      return [list $driver $depth $inversions]
    }
    set master [$driver getMaster]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[$master isSequential] || [llength $inputs] != 1} {
      error "leaf net [$net getName] is driven through [$driver getName] ([$master getName]), which is no tree buffer"
    }
    if {[string match INV* [$master getName]]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "leaf net [$net getName] is over 64 cells below its root"
}

# net a number of tree buffers above a leaf net, never above a clock gate
proc lift_net {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [driver_of $net]
    if {[is_clock_gate $driver]} {
      break
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return $net
}

set macro_clock_lift 1
set macro_leaf_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set joined_nets {}
foreach macro $macros {
  set name [plain_name [$macro getName]]
  set macro_pin [center [[$macro findITerm clk] getBBox]]
  set leaf_counts [dict create]
  foreach register [dict get $channel $macro] {
    dict incr leaf_counts [[$register findITerm CLK] getNet]
  }
  set candidates {}
  dict for {net count} $leaf_counts {
    set joint [lift_net $net $macro_clock_lift]
    if {[llength [lsearch -all -exact $joined_nets $joint]] < 2} {
      lappend candidates [list [distance [center [[driver_of $net] getBBox]] $macro_pin] $net $count $joint]
    }
  }
  if {[llength $candidates] == 0} {
    error "macro $name has no free net above its channel registers' leaf nets"
  }
  lassign [lindex [lsort -integer -index 0 $candidates] 0] away leaf count joint
  lassign [root_of_leaf $leaf] root depth inversions
  if {$root ne $memory_gate} {
    error "macro $name would join the tree above leaf net [$leaf getName], which lies below clock gate\
      [$root getName], not directly below the memory root gate"
  }
  if {$inversions % 2} {
    error "macro $name would join the tree above leaf net [$leaf getName], which is inverted"
  }
  [$macro findITerm clk] connect $joint
  lappend joined_nets $joint
  set driver [driver_of $joint]
  set old_master [[$driver getMaster] getName]
  if {![is_clock_gate $driver] && [$driver getMaster] ne $macro_leaf_buffer} {
    $driver swapMaster $macro_leaf_buffer
  }
  puts "macro $name on net [$joint getName] ($old_master, now [[$driver getMaster] getName]) above leaf net\
    [$leaf getName], [um $away] um from its pin and $depth buffers below the memory root gate, with $count of its\
    [llength [dict get $channel $macro]] channel registers ([dict size $leaf_counts] leaf nets)"
}
detailed_placement

# scan chains in tree order
# A shift hop between two leaf nets carries their skew, and such hops took most of the hold buffers.
# The chains are therefore stitched again with the flops of one leaf net next to each other: each
# flop stands at its leaf's centre for the ordering, and in its own place within the leaf.
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
    return [lindex $inputs 0]
  }
  return ""
}

# net that feeds the first scan-in pin of a chain, after the port's buffers
proc chain_entry {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "scan input [$bterm getName] reaches [llength $loads] loads on net [$net getName]"
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "SI"} {
      return $net
    }
    set inst [$load getInst]
    if {[single_input $inst] eq ""} {
      error "scan input [$bterm getName] reaches [$inst getName], which is no buffer"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "scan input [$bterm getName] passes over 32 buffers"
}

# pin that takes the last flop's output towards a scan output: the port, or the first buffer of the
# path that serves the port alone
# The walk stops at an inverter, since the repairs can hang the port on an inverted copy of a net.
proc chain_exit {bterm} {
  set net [$bterm getNet]
  set exit $bterm
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq ""} {
      error "scan output [$bterm getName] has no driver"
    }
    set input [single_input $driver]
    set master [$driver getMaster]
    if {$loads > 1 || [$master isSequential] || $input eq "" || [string match INV* [$master getName]]} {
      return $exit
    }
    set exit $input
    set net [$input getNet]
  }
  error "scan output [$bterm getName] passes over 32 buffers"
}

set flops_by_clock [scan_flops_by_clock]
set scan_ports [dict create]
foreach bterm [$block getBTerms] {
  dict set scan_ports [plain_name [$bterm getName]] $bterm
}
set chain_ends {}
set chain_count [expr {[tcl::mathop::+ {*}[dict values $scan_chains_per_clock]]}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_ends [chain_entry [dict get $scan_ports scan_in\[$chain\]]] \
    [chain_exit [dict get $scan_ports scan_out\[$chain\]]]
}

set old_nets {}
dict for {clock flops} $flops_by_clock {
  foreach point $flops {
    set pin [[lindex $point 0] findITerm SI]
    lappend old_nets [[$pin getNet] getName]
    $pin disconnect
  }
}

set band [expr {round(5.4 * $dbu)}]
set chain_index 0
set cross_hops 0
set chain_file [open $results_dir/scan_chains.txt w]
puts $chain_file "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out; every stage inverts"
dict for {clock chain_total} $scan_chains_per_clock {
  set centres [dict create]
  foreach point [dict get $flops_by_clock $clock] {
    dict lappend centres [[[lindex $point 0] findITerm CLK] getNet] [lrange $point 1 2]
  }
  set points {}
  foreach point [lsort -integer -index 1 [lsort -integer -index 2 [dict get $flops_by_clock $clock]]] {
    set leaf [[[lindex $point 0] findITerm CLK] getNet]
    set xs {}
    set ys {}
    foreach location [dict get $centres $leaf] {
      lappend xs [lindex $location 0]
      lappend ys [lindex $location 1]
    }
    set count [llength $xs]
    lappend points [list [lindex $point 0] [expr {[tcl::mathop::+ {*}$xs] / $count}] \
      [expr {[tcl::mathop::+ {*}$ys] / $count}]]
  }
  foreach chain [order_chains $points $chain_total $band] {
    set chain [keep_sync_off_end $chain]
    lassign [lrange $chain_ends [expr {2 * $chain_index}] [expr {2 * $chain_index + 1}]] net exit
    puts $chain_file "chain $chain_index $clock scan_in\[$chain_index\] scan_out\[$chain_index\] [llength $chain]"
    set last_leaf ""
    foreach point $chain {
      set flop [lindex $point 0]
      [$flop findITerm SI] connect $net
      set leaf [[$flop findITerm CLK] getNet]
      if {$last_leaf ne "" && $leaf ne $last_leaf} {
        incr cross_hops
      }
      set last_leaf $leaf
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$flop getName]_QN]
        $output connect $net
      }
      puts $chain_file "  [plain_name [$flop getName]]"
    }
    set old_exit [$exit getNet]
    $exit disconnect
    $exit connect $net
    lappend old_nets [$old_exit getName]
    incr chain_index
  }
}
close $chain_file
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    drop_dead_driver $net
  }
}
puts "scan: chains stitched again in tree order, $cross_hops hops between leaf nets"
# The tree builder sizes clock gates up, and a larger gate loads its test enable pin on a tree that
# was kept from repairs. The 1.15 GHz grade repairs those trees once more, then keeps them again.
if {[info exists ::env(FLOW_SCAN_TREES_AFTER_TREE)] && $::env(FLOW_SCAN_TREES_AFTER_TREE)} {
  unset_dont_touch $held_cells
  unset_dont_touch $held_nets
  estimate_parasitics -placement
  repair_design
  lassign [scan_control_trees $held_ports] held_cells held_nets
  set_dont_touch $held_cells
  set_dont_touch $held_nets
  puts "scan enable and test mode trees repaired after the tree: [llength $held_cells] cells kept"
}
repair_design
detailed_placement

# constraints again, now that port budgets can count from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_shift_constraints
estimate_parasitics -placement

report_stage 8_cts_tree

# timing repair at both corners and in both modes
# Hold is repaired with a small margin. The macro inputs' 50 ps of hold comes from their view.
repair_timing -setup
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -hold_missed_only
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
repair_timing -setup

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

foreach gate $root_gates {
  if {[distance [center [$gate getBBox]] $clock_pin] > $root_gate_reach} {
    error "root gate [$gate getName] moved away from the clk pin"
  }
}

report_stage 8_cts hold_buffers $hold_buffers
save_stage 8_cts
