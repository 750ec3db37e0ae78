source [file join [file dirname [info script]] .. flow corners.tcl]

set design $::env(SKEW_DESIGN)
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_def $design
}
read_sdc $::env(SDC_FILE)
set scenes {SS FF}

# parasitics
# Without a SPEF the wires are estimated from placement, so the figures are estimates.
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
if {$spef ne ""} {
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
  set parasitics "extracted ([file tail $spef])"
} else {
  set_wire_values
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc ps {value} {
  format %.1f $value
}

# A register's latency is its clock pin's rising arrival, midway between the early and late arrival
# with the constraints' derates, as the port budgets count it.
proc latency {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene: [string trim $text]"
  }
  expr {($early + $late) / 2.0}
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [lindex $sorted 0] [lindex $sorted end] $mean
}

# macros, by their masters in the database
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_cells {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $macro_masters} {
    lappend macro_cells $cell
  }
}
set macro_names [lmap cell $macro_cells {get_full_name $cell}]

# registers by clock; macros and clock gates are no sinks of the tree
set register_clock [dict create]
set register_pin [dict create]
foreach clock {clk pclk} {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {[get_full_name $cell] in $macro_names} {
      continue
    }
    dict set register_clock [get_full_name $cell] $clock
    dict set register_pin [get_full_name $cell] $pin
  }
}
set unclocked 0
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {![dict exists $register_clock $name] && $name ni $macro_names} {
    incr unclocked
  }
}
if {$unclocked > 0} {
  puts "$unclocked registers on neither clk nor pclk are left out"
}

proc registers_of {cells} {
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::register_clock $name] && $name ni $found} {
      lappend found $name
    }
  }
  return $found
}

# port registers by interface: the registers that capture the inputs and those that drive the outputs
set interfaces {
  job {job_valid job_data[*] job_last} {job_ready}
  fill {fill_valid fill_data[*] fill_last} {fill_ready}
  source {src_valid src_data[*] src_last} {src_ready}
  result {res_ready} {res_valid res_data[*]}
  apb {psel penable pwrite paddr[*] pwdata[*]} {prdata[*] pready pslverr}
}
set port_groups [dict create]
set unread {}
foreach {interface inputs outputs} $interfaces {
  set registers {}
  # inputs that the logic leaves unread reach no register
  foreach port [get_ports $inputs] {
    set found [registers_of [get_fanout -from $port -endpoints_only -only_cells]]
    if {[llength $found] == 0} {
      lappend unread [get_full_name $port]
    }
    lappend registers {*}$found
  }
  foreach port [get_ports $outputs] {
    set found [registers_of [get_fanin -to $port -startpoints_only -only_cells]]
    if {[llength $found] == 0} {
      fail "output [get_full_name $port] is driven by no register"
    }
    lappend registers {*}$found
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    fail "no $interface port registers found"
    continue
  }
  set clocks [lsort -unique [lmap register $registers {dict get $register_clock $register}]]
  if {[llength $clocks] != 1} {
    fail "$interface port registers are on clocks [join $clocks {, }]"
  }
  dict set port_groups $interface [list [lindex $clocks 0] $registers]
}

# channel registers of each macro, from its data, address and enable pins
set macro_groups [dict create]
foreach cell $macro_cells {
  set inputs {}
  set clock_pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend inputs $pin
    }
  }
  set registers [registers_of [get_fanin -to $inputs -startpoints_only -only_cells]]
  if {[llength $registers] == 0 || [llength $clock_pins] != 1} {
    fail "macro [get_full_name $cell] has [llength $clock_pins] clock pins and [llength $registers] channel registers"
    continue
  }
  dict set macro_groups [get_full_name $cell] [list [lindex $clock_pins 0] $registers]
}
if {[llength $unread] > 0} {
  puts "[llength $unread] inputs reach no register: [join $unread { }]"
}
if {[dict size $macro_groups] != 18} {
  fail "found [dict size $macro_groups] macros with channel registers, expected 18"
}

# The limit is signoff's for registers on port paths at ASAP7: 5 % of the period or 30 ps from the
# mean, whichever is wider. Macros are held to the same distance from their own channel registers.
proc limit {clock} {
  expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}
}

set worst_port 0.0
set worst_macro 0.0
set insertion {}
set sink_latency [dict create]
foreach scene $scenes {
  set latencies [dict create]
  dict for {register pin} $register_pin {
    dict set latencies $register [latency $pin $scene]
  }
  dict set sink_latency $scene $latencies

  # insertion delay of every register of each clock
  set means [dict create]
  foreach clock {clk pclk} {
    set values {}
    dict for {register value} $latencies {
      if {[dict get $register_clock $register] eq $clock} {
        lappend values $value
      }
    }
    lassign [statistics $values] low high mean
    dict set means $clock $mean
    puts "$scene $clock: [llength $values] registers, insertion delay [ps $low] to [ps $high] ps, mean [ps $mean]"
    lappend insertion "$clock $scene [ps $low]-[ps $high]"
  }

  # port registers against their clock's mean
  dict for {interface group} $port_groups {
    lassign $group clock registers
    set values [lmap register $registers {dict get $latencies $register}]
    lassign [statistics $values] low high mean
    set clock_mean [dict get $means $clock]
    set away [expr {max($high - $clock_mean, $clock_mean - $low)}]
    set worst_port [expr {max($worst_port, $away)}]
    set line "$scene $interface ($clock, [llength $registers] registers): latency [ps $low] to [ps $high] ps, mean [ps $mean],\
      spread [ps [expr {$high - $low}]]; up to [ps $away] ps from the $clock mean [ps $clock_mean], limit [ps [limit $clock]]"
    if {$away > [limit $clock]} {
      fail $line
    } else {
      puts $line
    }
  }

  # each macro's clock pin against its channel registers
  dict for {macro group} $macro_groups {
    lassign $group clock_pin registers
    set pin_latency [latency $clock_pin $scene]
    dict set sink_latency $scene $macro $pin_latency
    set values [lmap register $registers {dict get $latencies $register}]
    lassign [statistics $values] low high mean
    set clock [dict get $register_clock [lindex $registers 0]]
    set away [expr {$pin_latency - $mean}]
    set worst_macro [expr {max($worst_macro, abs($away))}]
    set line "$scene $macro: clock pin [ps $pin_latency] ps, [llength $registers] channel registers [ps $low] to\
      [ps $high] ps, mean [ps $mean]; pin - mean [ps $away] ps, limit [ps [limit $clock]]"
    if {abs($away) > [limit $clock]} {
      fail $line
    } else {
      puts $line
    }
  }
}

# latency of every sink with its leaf net, for the comparison of an ECO layout with its start
if {[info exists ::env(SKEW_SINKS)] && $::env(SKEW_SINKS) ne ""} {
  set sinks [open $::env(SKEW_SINKS) w]
  puts $sinks "instance,pin,clock,leaf_net,[join [lmap scene $scenes {string cat latency_ $scene _ps}] ,]"
  set pins $register_pin
  dict for {macro group} $macro_groups {
    dict set pins $macro [lindex $group 0]
  }
  dict for {instance pin} $pins {
    set clock [expr {[dict exists $register_clock $instance] ? [dict get $register_clock $instance] : ""}]
    if {$clock eq ""} {
      set clock [dict get $register_clock [lindex [dict get $macro_groups $instance] 1 0]]
    }
    set fields [list $instance [get_property $pin lib_pin_name] $clock [get_full_name [get_nets -of_objects $pin]]]
    foreach scene $scenes {
      lappend fields [format %.3f [dict get $sink_latency $scene $instance]]
    }
    if {[regexp {[,"]} [join $fields ""]]} {
      error "a sink name holds a comma or quote: $fields"
    }
    puts $sinks [join $fields ,]
  }
  close $sinks
}

set figures "port registers up to [ps $worst_port] ps from their clock's mean, macro clock pins up to [ps $worst_macro] ps\
  from their channel registers, limits clk [ps [limit clk]] and pclk [ps [limit pclk]] ps; insertion delay\
  [join $insertion {, }] ps; parasitics $parasitics; [file tail $design]"
if {$failures > 0} {
  puts "clock_skew: FAIL $failures misses; $figures"
  exit 1
}
puts "clock_skew: PASS $figures"
