# Sign-off configuration of papayo_bwr: what follows the implementation
include = "signoff/papayo_bwr.limits.toml"
design = "design.json"

# Gate-level runs, proofs and decks on about 115,000 placed cells take several
# times the tool's default time-outs.
patience = 3

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/papayo_bwr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/papayo_bwr.shift.sdc"]

# The kit's fakeregfile models have the wrong ports and OR their writes.
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# Port budgets that the locked limits leave open: the shift mode, and the scan
# ports, which scan insertion adds to the timed netlist.
[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# request and acknowledge levels of the register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
reason = "transfer request from the fabric side, a level held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ctrl.ack"]
reason = "acknowledge from the controller, a level held until the request is seen low"

[[crossing]]
scheme = "synchroniser"
from = ["u_accounting.ready"]
reason = "controller-ready flag, which changes only at a controller reset and at the end of initialization"

# buses held stable across the handshake
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address", "u_ahb_slave.write", "u_ahb_slave.wdata"]
reason = "command held stable from before the request rises until the acknowledge is seen, and taken by the controller only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ctrl.response_data", "u_reg_ctrl.response_error"]
reason = "response registers have no reset and load only at the respond edge, one edge before the acknowledge rises; the acknowledge falls only after the synchronized request has fallen, and a controller reset keeps it while the request is high, so the response is stable whenever the fabric side can see the acknowledge, and it is taken only on the synchronized acknowledge"

# raw resets
[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only the first stage of its own two-flop reset synchronizer"

# Activity for power and drop: the workload's steady-state window, without register traffic
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# AHB inputs that no register needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave tells transfers apart by HTRANS[1] alone, since NONSEQ and SEQ are handled alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "no writable register field lies in bits 30 to 16, so synthesis drops them after the write-data register"
