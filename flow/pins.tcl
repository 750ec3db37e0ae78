source [file join [file dirname [info script]] load.tcl]

read_stage 4_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

# regions from the placed macros: the band between the rows, and the east region beyond them
set band_ly [$core yMin]
set band_uy [$core yMax]
set rows_east [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_ly [expr {max($band_ly, [$box yMax] + $halo)}]
    set rows_east [expr {max($rows_east, [$box xMax] + $halo)}]
  } elseif {[$box yMax] == [$core yMax]} {
    set band_uy [expr {min($band_uy, [$box yMin] - $halo)}]
    set rows_east [expr {max($rows_east, [$box xMax] + $halo)}]
  }
}
proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set band "[um $band_ly]-[um $band_uy]"
set east_region "[um $rows_east]-[um [$die xMax]]"

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# pins of release 1.0
# A speed grade takes every signal pin where release 1.0's layout has it, so that the pin order is
# the same. Placing them by connectivity would give another order of the bus bits.
if {[info exists ::env(FLOW_PIN_DEF)] && $::env(FLOW_PIN_DEF) ne ""} {
  set file [open $::env(FLOW_PIN_DEF)]
  set text [read $file]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu] || $def_dbu != $dbu} {
    error "$::env(FLOW_PIN_DEF) is not in $dbu units per um"
  }
  regexp {\nPINS \d+ ;(.*)\nEND PINS} $text -> pins_text
  set tech [ord::get_db_tech]
  set placed 0
  foreach entry [lrange [split [string map {"\n    - " "\x01"} $pins_text] "\x01"] 1 end] {
    if {[string match "* + SPECIAL *" $entry]} {
      continue
    }
    if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
        $entry -> name layer x1 y1 x2 y2 x y]} {
      error "pin entry not understood: [string range $entry 0 80]"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $::env(FLOW_PIN_DEF) is not a port of this netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin in $::env(FLOW_PIN_DEF)"
    }
  }
  puts "pins: $placed signal pins placed as in $::env(FLOW_PIN_DEF)"
} else {
  set_io_pin_constraint -pin_names [port_names {fill_* src_*}] -region left:$band
  set_io_pin_constraint -pin_names [port_names {job_*}] -region top:$east_region
  set_io_pin_constraint -pin_names [port_names {res_*}] -region right:*
  set_io_pin_constraint -pin_names [port_names {psel penable pwrite paddr* pwdata* prdata* pready pslverr
    clk rst_n pclk presetn scan_en test_mode scan_in* scan_out*}] -region bottom:$east_region

  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2
}

save_stage 5_pins
