include = ["signoff/wms_eco1.limits.toml", "signoff/wms_power.toml"]
design = "build/eco1/src/design.json"
patience = 4

[files]
synth = "build/eco1/synth/wms.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# release 1.1 is a functional ECO on the routed database of release 1.0
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_058789_",
  "_059178_",
  "_059179_",
  "_072534_",
  "_090890_",
  "_090891_",
  "_090892_",
  "_090910_",
  "_090911_",
  "_090912_",
  "load_slew5255",
  "load_slew5256",
  "load_slew5257",
  "rebuffer6098",
  "rebuffer6099",
]
reason = "the gates, buffers and test_mode inverter that drove the three root clock gates' enables and the two transfer-word bits in release 1.0, which the ECO removes once nothing reads them (build/eco1/flow/reports/eco1.rpt lists them)"

# goals on the frozen figures, set from the change's estimate before the first run: ten gates from the
# patched netlist, a buffer on each far net that they take, decap and filler cells in the sites left
# beside them, about fifteen gates left without a load, and the nets whose pins change with some
# neighbours that the router moves
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

[[mode]]
name = "func"
sdc = ["constraints/wms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wms_shift.sdc"]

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
