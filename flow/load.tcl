source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

set results_dir $::env(FLOW_RESULTS)

# slvt last
# Where slvt cells are loaded, no step may take them but the second turn of each setup repair, which
# works only on the paths that rvt, lvt and sizing left failing. Hold repair and buffering never take
# them. Cells that synthesis mapped to slvt keep their flavour unless a repair resizes them.
if {"SL" in $vt_tags} {
  set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt_cells
  rename repair_timing repair_timing_in_flavours
  proc repair_timing {args} {
    repair_timing_in_flavours {*}$args
    if {"-setup" ni $args || "-hold" in $args} {
      return
    }
    unset_dont_use $::slvt_cells
    repair_timing_in_flavours {*}$args
    set_dont_use $::slvt_cells
  }
}

proc read_stage {name} {
  read_db $::results_dir/$name.odb
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  # M8 and M9 carry no resistance in the kit's tables, and the grid analysis stops on that
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# remove tie cells and buffers that drive nothing any more, with their nets
proc drop_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq ""} {
      return
    }
    set master [$driver getMaster]
    set inputs {}
    set outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        incr outputs
      }
    }
    if {[string match CORE_TIE* [$master getType]]} {
      set upstream NULL
    } elseif {[llength $inputs] == 1 && $outputs == 1 && ![$master isSequential]} {
      set upstream [[lindex $inputs 0] getNet]
    } else {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}
