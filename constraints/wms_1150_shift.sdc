# scan shift mode of the 1.15 GHz grade of release 1.2: clk period 870 ps
# The constraints are those of constraints/wms_shift_body.sdc; only the period is set here.
set core_period 870
source [file join [file dirname [info script]] wms_shift_body.sdc]
