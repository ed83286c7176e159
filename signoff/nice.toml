# Blackthorn-NICE sign-off configuration

include = "signoff/nice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports, south edge, which the specification gives no budget: the
# same 500 ps as the east stream at 1 GHz, half the period while shifting
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SRAM behavioural model, since the kit ships a stub
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

# power on the sustained workload, load window only
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
