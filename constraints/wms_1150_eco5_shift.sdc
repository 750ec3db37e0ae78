# scan shift mode of release 1.6 (1.15 GHz grade): the shared shift constraints with presetn held high
# The tester holds presetn high while shifting, because test_mode lets it reset the APB domain directly,
# so the path that release 1.6 adds from presetn into clk, to the synchronizer of the APB domain's reset
# level, is constant and not timed in this mode.
source [file join [file dirname [info script]] wms_1150_shift.sdc]
set_case_analysis 1 [get_ports presetn]
