source [file join [file dirname [info script]] .. .. flow settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set work_dir [file join $handoff_dir work]
set design_name wms

# libraries of one corner
# The macro has one typical view, so both corners read the same file for it.
proc corner_libs {corner} {
  switch $corner {
    SS { return $::slow_libs }
    FF { return [lmap lib $::slow_libs {string map {_SS_ _FF_} $lib}] }
  }
  error "no libraries for corner $corner"
}

proc spef_file {corner} {
  file join $::handoff_dir $::design_name.$corner.spef
}

proc sdc_file {mode corner} {
  file join $::handoff_dir $::design_name.$mode.$corner.sdc
}

proc liberty_file {corner} {
  file join $::handoff_dir $::design_name.$corner.lib
}

proc arrivals_file {mode corner} {
  file join $::work_dir arrivals.$mode.$corner
}

proc model_top_file {} {
  file join $::work_dir $::design_name.model_top.v
}

# lines of a constraints file, with the files that it sources from its own folder in their place
# Each grade's file sets the period and sources the mode's common body. Signoff's helper stays a
# source line.
proc sdc_lines {sdc} {
  set file [open $sdc]
  set text [read -nonewline $file]
  close $file
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] ([\w.-]+)\]\s*$} $line -> name]} {
      lappend lines "# lines of $name" {*}[sdc_lines [file join [file dirname $sdc] $name]]
    } else {
      lappend lines $line
    }
  }
  return $lines
}

# clock variables of the sign-off constraints, as {variable clock}
proc reference_clocks {sdc} {
  set found [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} [join [sdc_lines $sdc] \n]]
  set pairs {}
  foreach {line variable clock} $found {
    lappend pairs $variable $clock
  }
  return $pairs
}

# layers of the abstract
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set signal_pin_layers {M1 M2 M3 M4 M5 M6 M7}

# port groups of the read-back, by interface
set port_groups {
  job   {job_*}
  fill  {fill_*}
  src   {src_*}
  res   {res_*}
  apb   {psel penable pwrite paddr* pwdata* prdata* pready pslverr}
  scan  {scan_* test_mode}
  reset {rst_n presetn}
}
set clock_ports {clk pclk}
set supply_ports {VDD VSS}
