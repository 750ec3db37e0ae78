# kit views
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
# threshold voltages, R and L by default; the 1.15 GHz grade adds SL
set vt_tags {R L}
if {[info exists ::env(FLOW_VT_TAGS)]} {
  set vt_tags $::env(FLOW_VT_TAGS)
}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_master fakeram_256x64
set macro_lefs [list $platform_dir/lef/$macro_master.lef]

# slow corner views, 0.63 V 100 C
set slow_libs {}
foreach vt [lmap tag $vt_tags {string map {SL SLVT R RVT L LVT} $tag}] {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
# The macro ships one typical view only, so its figures are estimates.
lappend slow_libs $platform_dir/lib/NLDM/$macro_master.lib

# macro queries, on instance names without escapes
# reference bank macros: first group is the bank, second the half (0 is A)
set refbuf_macro_regexp {^u_refbuf\..*g_bank\[(\d+)\].*g_half\[(\d+)\]}
set srcbuf_macro_regexp {^u_srcbuf\..*\[(\d+)\]}
set macro_halo 1.0

# floorplan targets
set target_utilization 0.52
set target_aspect 1.6

# placement and routing
set place_density 0.60
set signal_layers M2-M7

# scan
set scan_chains_per_clock {clk 8 pclk 1}
set sync_first_stage_regexp {_sync[./]stage1\M}
set clock_gate_pattern ICGx*_ASAP7_75t_*

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan flop that replaces a plain flop, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFH${drive}_ASAP7_75t_$vt
  }
  return ""
}
