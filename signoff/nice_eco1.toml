# Blackthorn-NICE release 1.2.1 ECO sign-off configuration

include = "signoff/nice.limits.toml"
name = "nice-eco1"
design = "build/eco1/src/design.json"
patience = 4

[files]
synth = "build/eco1/flow/results/1_synth.v"
odb = "build/eco1/flow/results/final.odb"
gds = "build/eco1/flow/results/final.gds"

# metal-only change on the routed 1.2 database
[frozen]
start = "build/flow/results/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only change on spare cells of the 1.2 database, wired on M5 and below"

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

# APB bits that no register uses
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte offset of the address is ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register is at most 16 bits wide"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_toggle", "u_apb_regs.status_request", "u_apb_regs.status_ack", "u_apb_regs.cfg_hold"]
reason = "write toggle, four-phase status request and acknowledge, and the core reset indication, each through a two-flop bit_synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
reason = "APB reset pin into its two-flop reset_synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.copy"]
reason = "synchronized APB reset (the output of the APB reset synchronizer's second stage) into a synchronizer of the core domain, which then loads the shadow registers with their reset values"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core reset pin into its two-flop reset_synchronizer, whose settled second stage feeds one pipeline copy for each unit and handshake mask"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.threshold_setting", "u_apb_regs.smooth_setting", "u_apb_regs.load_setting", "u_apb_regs.cap_setting"]
reason = "configuration words held in the APB domain, captured by the core only after the write toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_busy", "u_apb_regs.hold_completed", "u_apb_regs.hold_dropped", "u_apb_regs.hold_capped"]
reason = "status words held in the core's hold register, read on the APB side only after the acknowledge has passed its synchronizer"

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

# hand-off views of the ECO, committed under views/eco1/, against the ones its build writes
[[rebuilt]]
committed = "views/eco1/nice.lef"
built = "build/eco1/flow/views/nice.lef"

[[rebuilt]]
committed = "views/eco1/nice_ss.lib"
built = "build/eco1/flow/views/nice_ss.lib"

[[rebuilt]]
committed = "views/eco1/nice_ff.lib"
built = "build/eco1/flow/views/nice_ff.lib"
