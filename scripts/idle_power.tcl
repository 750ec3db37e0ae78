source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count $::env(POWER_THREADS)

# views at the slow corner
# Timing repair may take slvt cells, so their views are read beside the flow's own.
read_lef $tech_lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
foreach group {AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
               SEQ_SLVT_SS_nldm_220123.lib SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
  set lib $platform_dir/lib/NLDM/asap7sc7p5t_$group
  if {$lib ni $slow_libs} {
    read_liberty $lib
  }
}

# layout, constraints and wires
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# activity of one window
set report $::env(POWER_REPORT)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $report.annotation.rpt
report_power -digits 6 > $report.power.rpt
report_power -format json -digits 6 > $report.power.json

# standard-cell leakage by threshold-voltage flavour, from the same power engine and activity
# One row for each flavour of logic cells, one for cells of no flavour and one for taps, filler and
# decap cells (fill), whatever their flavour; macros are left out. The
# rows must add up to the report's standard-cell leakage, which the script compares.
set leakage [dict create R 0.0 L 0.0 SL 0.0 none 0.0 fill 0.0]
set cells [dict create R 0 L 0 SL 0 none 0 fill 0]
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    continue
  }
  set vt none
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set vt fill
  }
  dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex [sta::instance_power $inst $scene] 2]}]
  dict incr cells $vt
}
set file [open $report.flavour.tsv w]
puts $file "flavour\tcells\tleakage_w"
foreach vt {R L SL none fill} {
  puts $file "$vt\t[dict get $cells $vt]\t[dict get $leakage $vt]"
}
close $file
