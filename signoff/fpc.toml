# ------------------------------------------------------------------------------
# fpc.toml : sign-off configuration of the fpc block
# ------------------------------------------------------------------------------
include = "signoff/fpc.limits.toml"
design  = "design.json"

[files]
synth = "build/fpc/synth/fpc.v"
def   = "build/fpc/final/fpc.def"
gds   = "build/fpc/final/fpc.gds"

# ------------------------------------------------------------------------------
# modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fpc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fpc_shift.sdc"]

# ------------------------------------------------------------------------------
# memories
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# scan, added by the flow
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the lockup latch are added after synthesis"

# ------------------------------------------------------------------------------
# structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_latch", "scan_lockup_latch_*"]
reason = "lockup latches: between the cfg_clk segment and the core flops of scan chain 0, and where a chain passes from one clock branch to another (specification, section 7.4)"

[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]",
          "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
          "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
          "ret_tdata[44]", "ret_tdata[45]", "ret_tdata[46]", "ret_tdata[47]"]
reason = "byte offset of a word address, data bits above the widest register, reserved retirement bits (fpc interface, sections 3 and 5.1)"

# ------------------------------------------------------------------------------
# clock-domain crossings (register port handshake)
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_cfg_port.reset_n"]
reason = "cfg_rst_n reaches the core side through a reset synchronizer on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.write_enable", "u_cfg_port.write_data", "u_cfg_port.address"]
to     = ["u_regs.access_write", "u_regs.access_data", "u_regs.access_address"]
reason = "held stable by the handshake while the request is high, and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
to     = ["u_cfg_port.cfg_rdata"]
reason = "held stable while the acknowledge is high, and taken once the synchronized acknowledge is seen"

# ------------------------------------------------------------------------------
# hand-off views
# ------------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/fpc.lef"
built     = "build/fpc/final/fpc.lef"

[[rebuilt]]
committed = "handoff/fpc_ss.lib"
built     = "build/fpc/final/fpc_ss.lib"

[[rebuilt]]
committed = "handoff/fpc_ff.lib"
built     = "build/fpc/final/fpc_ff.lib"

[[rebuilt]]
committed = "handoff/fpc_func.sdc"
built     = "build/fpc/final/fpc_func.sdc"

[[rebuilt]]
committed = "handoff/fpc_shift.sdc"
built     = "build/fpc/final/fpc_shift.sdc"

[[rebuilt]]
committed = "handoff/fpc_scan_chains.txt"
built     = "build/fpc/scan_chains.txt"

[[rebuilt]]
committed = "handoff/fpc_spares.txt"
built     = "build/fpc/final/fpc_spares.txt"

# ==============================================================================
# power
# ==============================================================================
# Cell power at the workload not above release 1.5's (clock, registers and
# logic; the SRAMs' share rests on typical-only views).
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 12.06
