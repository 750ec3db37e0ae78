# functional mode of release 1.0 and 1.1 (1.06 GHz): clk period 943 ps
# The constraints are those of constraints/wms_func_body.sdc; only the period is set here.
set core_period 943
source [file join [file dirname [info script]] wms_func_body.sdc]
