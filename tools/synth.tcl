set out $::env(SYNTH_DIR)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

read_lef $::env(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
# the 1.15 GHz grade gives slvt libraries too
if {[string match *_SLVT_* $::env(SYNTH_LIBS)]} {
  read_lef $::env(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_lef $::env(ASAP7_DIR)/lef/fakeram_256x64.lef
flow_source $::env(ASAP7_DIR)/setRC.tcl

# cells the layout flow does not place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# every flip-flop must have a scan twin, because the scan step swaps DFFHQN for SDFH
set_dont_use {SDF* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

set_thread_count $::env(SYNTH_THREADS)

# registers as written, for equivalence and scan
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top wms -parameter H_LANES=$::env(H_LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# channel registers
# registers that feed a macro input stay on the macro's own leaf clock, because an inferred gate
# between them would spend the 50 ps hold margin at the macro pins
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set channel {}
foreach macro [get_cells -hierarchical -filter "is_macro == true"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input && is_clock == false"] {
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
      set name [get_full_name $cell]
      if {[dict exists $registers $name]} {
        lappend channel [regsub {\$.*$} $name {}]
      }
    }
  }
}
set channel [lsort -unique $channel]
puts "channel registers kept off inferred clock gates: [llength $channel]"
set file [open $out/ungated.txt w]
puts $file [join $channel \n]
close $file

set_clock_gating -cells ICGx1_ASAP7_75t_R -except $channel

# Settings of a speed grade, where given: the price on the leakiest threshold voltage, which keeps slvt
# to the paths that need it, and the effort.
set synth_options {}
if {[info exists ::env(SYNTH_LEAK_PRICE)] && $::env(SYNTH_LEAK_PRICE) ne ""} {
  set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  lappend synth_options -effort $::env(SYNTH_EFFORT)
}
synthesize -stages $out/hints {*}$synth_options

write_netlist $out/wms.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt

# port paths against ideal clocks, which is how sign-off counts budgets from the mean arrival
report_checks -from [all_inputs] -path_count 20 -format end > $out/inputs.rpt
report_checks -to [all_outputs] -path_count 20 -format end > $out/outputs.rpt
