# ============================================================================
# jtb_c.toml : sign-off configuration, stepping C
# ============================================================================

include = "signoff/jtb_b.limits.toml"
design  = "build/c/design.json"
name    = "jtb_c"
patience = 3

[vars]
b_build = "build/eco"
c_build = "build/c"
build   = "build/eco_c"

[files]
synth = "$c_build/synth/jtb.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- stepping B limits, held in C
# The included limits file is the specification's for steppings B and C:
# A's limits with 10 ps of hold uncertainty on every clock and the 100 ps
# transition limit, so the timing and electrical checks hold this stepping
# to them. The B constraints state the same values, and the target check of
# make signoff holds the written constraints to both.

# ---------------------------------------------------------------- frozen B
# C is a metal-only change on the spares of B: every cell, fill included, keeps
# its master and place, and only the wires of the changed nets differ. Those are
# routed on M4 and below with every other net held, so the wires, vias and fill
# from V4 up are those of B.
[frozen]
start  = "$b_build/6_final.def"
keep   = ["ports", "pins", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/b/jtb_b_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/b/jtb_b_shift.sdc"]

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

# ---------------------------------------------------------------- long bench run
# STALL_COUNT past bit 21 needs over two million stalled cycles, about 25 s in
# Verilator. Kept out of the main bench, whose runs the gate-level check repeats
# on both netlists from four starts each.
[[extra_bench]]
top      = "jtb_tb"
files    = ["$c_build/src/tb/jtb_tb.sv"]
plusargs = ["+test=stall_count"]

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
# Each fault of eco/c/faults is planted by rebuilding build/c with it after the
# C patches, and must fail a run of the bench check. A fault rebuilds and reruns
# the whole bench, several minutes each, so all but the bank write fault run
# only at a release. The reordered core reset of eco/c/faults/equivalent changes
# nothing at the ports, because the core reset clears both marks at the next
# edge, so it has no entry.
[[fault]]
name  = "bank_write_short"
build = "make c-sources C_FAULT=eco/c/faults/bank_write_short.patch"
fails = "bench:run/test=marks"

[[fault]]
name    = "record_short"
build   = "make c-sources C_FAULT=eco/c/faults/record_short.patch"
fails   = "bench:run/test=marks"
release = true

[[fault]]
name    = "latency_short"
build   = "make c-sources C_FAULT=eco/c/faults/latency_short.patch"
fails   = "bench:run/test=marks"
release = true

[[fault]]
name    = "latency_restart_zero"
build   = "make c-sources C_FAULT=eco/c/faults/latency_restart_zero.patch"
fails   = "bench:run/test=marks"
release = true

[[fault]]
name    = "depth_restart_zero"
build   = "make c-sources C_FAULT=eco/c/faults/depth_restart_zero.patch"
fails   = "bench:run/test=marks"
release = true

[[fault]]
name    = "clear_late"
build   = "make c-sources C_FAULT=eco/c/faults/clear_late.patch"
fails   = "bench:run/test=marks"
release = true

[[fault]]
name    = "reset_after_capture"
build   = "make c-sources C_FAULT=eco/c/faults/reset_after_capture.patch"
fails   = "bench:run/test=mark_resets"
release = true

# A corner session of the C ECO on a mode that times nothing
[[fault]]
name    = "shift_mode_untimed"
patch   = "tests/faults/shift_mode_untimed.patch"
command = "make test-hold-scan HOLD_SCAN_BUILD=build/eco_c"
says    = "scene shift_FF of mode shift has no timed path"
needs   = ["$build/6_final.odb", "$build/6_final.spef"]
