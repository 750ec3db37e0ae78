include = ["signoff/wms_1150_eco2.limits.toml", "signoff/wms_power.toml"]
design = "build/g1150/src/design.json"
patience = 4

[files]
synth = "build/g1150/synth/wms.v"
def = "build/g1150/eco2/flow/final.def"
gds = "build/g1150/eco2/flow/final.gds"

# spare clusters in the fill of release 1.3's routed layout (flow/spare_place.tcl); no start cell moves
# and no start wire changes
[frozen]
start = "build/g1150/eco1/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]
except = ["spare_*"]
reason = "the spare flip-flops are new registers with their clock pins on their clusters' tie nets, so they show as added registers in the logic and as added sinks of no clock in the clock tree; the spare gates and tie cells, which no kept item shows, are held by the exact cells_added goal and the spare check"

# 50 clusters of 15 cells, each with one new tie net; the tie nets' wires lie on M2 and M3 only
[[goal]]
figure = "cells_added"
min = 750
max = 750

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 50
max = 50

[[mode]]
name = "func"
sdc = ["constraints/wms_1150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wms_1150_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan; the functional mode holds scan_en and test_mode low"

[power]
mode = "func"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

[[allow]]
what = "unread_input"
names = ["pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "reserved bits of the SEARCH register, which are written as anything and read as zero"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin reaches only its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.xfer_req", "u_apb.xfer_ack", "u_apb.config_needed"]
reason = "the request and acknowledge of the configuration transfer and the core's configuration-needed level each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.xfer_op", "u_apb.xfer_config"]
reason = "held from the request until the acknowledge, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_hold"]
reason = "held from the acknowledge until the request drops, and read by the APB side only on the synchronized acknowledge"
