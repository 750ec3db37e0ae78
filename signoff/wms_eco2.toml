include = ["signoff/wms_eco2.limits.toml", "signoff/wms_power.toml"]
design = "build/eco1/src/design.json"
patience = 4

[files]
synth = "build/eco1/synth/wms.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

# release 1.3: the 1.06 GHz block is release 1.1's routed layout with a change of threshold-voltage flavour only (flow/vt_swap.tcl);
# the locked limits hold the goals on added, removed and moved cells and rerouted nets
[frozen]
start = "build/eco1/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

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
