# ============================================================================
# jtb.toml : sign-off configuration, stepping A
# ============================================================================

include = "signoff/jtb.limits.toml"
design  = "design.json"
patience = 3

[vars]
build = "build/jtb"

[files]
synth = "$build/synth/jtb.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/jtb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jtb_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# ---------------------------------------------------------------- runs beyond the main bench
# The main bench holds the twelve runs that sign-off takes. STALL_COUNT past
# bit 21 needs over two million stalled cycles, about 25 s in Verilator, and
# the four record path runs came after the list was full. The gate-level check
# repeats only the main bench, on both netlists from four starts each.
[[extra_bench]]
top      = "jtb_tb"
files    = ["tb/jtb_tb.sv"]
plusargs = ["+test=stall_count", "+test=record_rows", "+test=record_rate", "+test=record_spread", "+test=record_refill"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each sampled by a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_port.cfg_toggle", "u_regs.u_port.status_request", "u_regs.u_core.cfg_seen",
          "u_regs.u_core.cfg_request", "u_regs.u_core.status_ack"]
reason = "configuration toggle and acknowledge, core configuration request and the four-phase status read handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync*", "u_reg_reset_sync*"]
reason = "each domain's synchronized reset state, passed to the other domain as a level"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_port.cfg_hold_enable", "u_regs.u_port.cfg_hold_drain_level", "u_regs.u_port.read_address",
          "u_regs.u_core.status_hold"]
reason = "held configuration, read address and status word, each captured only on an enable that a synchronized toggle or level qualifies"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["m_patch_tdata[112]", "m_patch_tdata[113]", "m_patch_tdata[114]", "m_patch_tdata[115]",
          "m_patch_tdata[116]", "m_patch_tdata[117]", "m_patch_tdata[118]", "m_patch_tdata[119]",
          "m_patch_tdata[120]", "m_patch_tdata[121]", "m_patch_tdata[122]", "m_patch_tdata[123]",
          "m_patch_tdata[124]", "m_patch_tdata[125]", "m_patch_tdata[126]", "m_patch_tdata[127]"]
reason = "the top 16 bits of a patch record are a reserved field that the interface defines as zero"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]",
          "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
          "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]", "reg_wdata[3]",
          "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[1]"]
reason = "register addresses are word aligned, and only the defined bits of CTRL and the write-one-to-clear bit of REG_STATUS are stored"

# ---------------------------------------------------------------- planted faults
# The hold endpoint session of the correlation on a mode that times nothing
[[fault]]
name    = "func_clocks_virtual"
patch   = "tests/faults/func_clocks_virtual.patch"
command = "make test-hold-endpoints"
says    = "no hold endpoint timed at FF"
needs   = ["$build/6_final.odb", "$build/6_final.spef"]
