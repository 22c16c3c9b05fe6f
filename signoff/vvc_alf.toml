include = "signoff/vvc_alf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's models OR writes into memory and the register file's has the wrong ports
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# clocks, the core reset and the scan ports have no budget in functional mode
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fabric_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added in placement; scan_out is tied low in the RTL"

# crossings between core_clk, fabric_clk and the core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset clears both stages of a reset synchronizer on each clock at once and is released through them; the second stage drives only asynchronous clears (the slave's request flop) and one plain flop, whose output is the reset that the core logic and the slave's state take at clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_slave.request", "u_regs.u_core.acknowledge"]
reason = "four-phase request and acknowledge handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_slave.request_address", "u_regs.u_slave.request_coef", "u_regs.u_slave.request_data", "u_regs.u_slave.request_write"]
reason = "launched with the request and held until its acknowledge has been seen low; the core takes them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.response_error", "u_regs.u_core.response_data"]
reason = "written by the core before it raises the acknowledge and held until the next request; the slave takes them only once the synchronized acknowledge is high"

# HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, which the slave answers alike
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave without bursts treats SEQ like NONSEQ and BUSY like IDLE, so only HTRANS[1] is read"
