include = ["signoff/wms_eco4.limits.toml", "signoff/wms_power.toml"]
design = "build/eco6/src/design.json"
patience = 4

[files]
synth = "build/eco6/synth/wms.v"
def = "build/eco6/flow/final.def"
gds = "build/eco6/flow/final.gds"

# the core's view of the APB reset as a metal-only change on release 1.6's routed layout (flow/eco6.mk):
# spare pins move from their tie nets, and existing pins from their nets, to the nets of the ECO table; no
# cell moves and only signal wires and vias change
[frozen]
start = "build/eco5/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets of the ECO table: new nets, tapped nets, the tie nets of the used clusters and
# the nets that lose a pin
[[goal]]
figure = "nets_rerouted"
min = 10
max = 10

[[mode]]
name = "func"
sdc = ["constraints/wms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wms_eco5_shift.sdc"]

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
reason = "rst_n reaches only its own two-stage synchronizer, and presetn its own and, gated with prst, the first stage of the core's synchronizer of the APB domain's reset level, which holds off the core's take and nothing else"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.xfer_req", "u_apb.xfer_ack", "u_apb.config_needed", "u_clkctl.u_prst_sync.stage2"]
reason = "the request and acknowledge of the configuration transfer, the core's configuration-needed level and the APB domain's reset level (prst, gated by presetn) each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.xfer_op", "u_apb.xfer_config"]
reason = "held from the request until the acknowledge, and taken by the core only on the synchronized request while its view of the APB reset is low; that view is high from before an APB reset first changes them until the reset has ended"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_hold"]
reason = "loaded only when the core takes a read, which it does only while it holds no acknowledge, so held from the acknowledge until the request drops; neither reset clears the acknowledge or lets the core take the request again, and the APB side reads it only on the synchronized acknowledge"
