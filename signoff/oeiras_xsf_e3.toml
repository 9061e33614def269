# ------------------------------------------------------------------
# oeiras_xsf_e3.toml   sign-off of the three-engine derivative
# ------------------------------------------------------------------

# The RTL of rtl/ (revision 1, ENGINES = 3) in the slice's outline and
# pins, through the flow of flow/config.mk. The hold repair is the variant
# eco on the routed base database.
include  = ["signoff/oeiras_xsf_e3.limits.toml", "signoff/oeiras_xsf_e3.power.toml"]
design   = "design.json"
patience = 4

[vars]
work    = "flow"
variant = "eco"

[files]
odb   = "build/$work/results/asap7/oeiras_xsf/$variant/6_final.odb"
gds   = "build/$work/results/asap7/oeiras_xsf/$variant/6_final.gds"
synth = "build/$work/results/asap7/oeiras_xsf/base/1_2_yosys.v"

# The repair may only add hold buffers, resize cells and route what
# changed.
[frozen]
start  = "build/$work/results/asap7/oeiras_xsf/base/5_route.odb"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "hold repair on the routed database with every existing cell in place"

# Hold margin left for flat timing at the top level (specification,
# hold budget)
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# The slice's outline, so that the block takes the slice's slot in the
# top level (specification, area recovery)
[[goal]]
figure = "die_area_um2"
max    = 39977

# Cells without tap cells, for 55.5% to 57% routed utilization of the
# slice's core with its 138 um2 of tap cells (specification, area recovery)
[[goal]]
figure = "cell_area_um2"
min    = 10530
max    = 11099

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/constraints/capture.sdc"]

[[mode]]
name = "jtag"
sdc  = ["flow/constraints/jtag.sdc"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The bump grid of flow/bumps.tcl on the slice's die. The feed points of
# each pad are written by scripts/power_sources.py.
[power]
mode = "func"

# ------------------------------------------------------------------
# Test logic
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and scan_en is 0 in functional use"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 and DHLx1 lockup latches where a scan chain changes clock or top-level branch of the clock tree"

[[allow]]
what   = "constant_output"
names  = ["m_meta_tkeep"]
reason = "metadata leaves in whole 8-byte beats, so every m_meta beat keeps all eight bytes"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

# rst_n is a clk input in shift and capture (flow/constraints/reset_scan.sdc),
# with the budget of the scan ports. In func, bist and jtag it is
# asynchronous and has none.
[[timing.port]]
name      = ["rst_n"]
modes     = ["shift", "capture"]
input_pct = [0.0, 40.0]

# In scan_mode the reset synchronizer is bypassed, so rst_n drives the
# synchronous resets and the handshake masks straight from the pin.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "reset synchronizer bypassed in scan_mode; rst_n is a clk input there, with input delays on clk (reset_scan.sdc), so its setup and hold are timed"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.sample"]
reason = "rst_n enters a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_tap.release_first", "u_tap.release_second"]
reason = "trst_n clears the TAP asynchronously and its release is synchronized to tck"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_run", "u_mbist.done"]
reason = "MBIST run request to clk and done back to tck, each a level through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.pass"]
to     = ["u_tap.pass_hold"]
reason = "pass bits are stable once done is set and load the tck holding register on the synchronized rise of done"

# ------------------------------------------------------------------
# Netlist against RTL
# ------------------------------------------------------------------

# Flat synthesis merges equal registers (the address and enables of the two
# macros of a bank, tkeep bits that always agree) and recodes small state
# machines and pointers, and the merged or recoded flops lose the RTL names.
[[retimed]]
registers = ["m_data_tkeep", "u_cipher.block_count", "u_cipher.buffer_read", "u_cipher.load_state",
             "u_data_stage.u_bank*_hi.macro_addr", "u_data_stage.u_bank*_hi.macro_ce", "u_data_stage.u_bank*_hi.macro_we",
             "u_egress.data_skid_tkeep", "u_egress.entry_read", "u_egress.entry_write", "u_egress.pending_valid",
             "u_egress.read_ptr", "u_egress.ring_entries", "u_egress.write_ptr",
             "u_ingress.current_sep_q", "u_ingress.outstanding_head_q", "u_ingress.record_head_q", "u_mbist.state",
             "bist256", "bist64", "u_cipher.pipe_to_meta", "u_cipher.pipe_valid", "u_ingress.bank_next_q",
             "u_mbist.address", "u_mbist.settle_count"]
reason = "flat synthesis merges equal registers and recodes small state machines and pointers, so these have no partner by name"

# ------------------------------------------------------------------
# Hand-off views, committed under handoff/e3 and rebuilt by make handoff
# ------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/e3/oeiras_xsf_*.sdc"
built     = "build/flow/handoff/oeiras_xsf_*.sdc"

[[rebuilt]]
committed = "handoff/e3/oeiras_xsf_tap.json"
built     = "build/flow/handoff/oeiras_xsf_tap.json"

[[rebuilt]]
committed = "handoff/e3/oeiras_xsf_scan_chains.txt"
built     = "build/flow/handoff/oeiras_xsf_scan_chains.txt"

[[rebuilt]]
committed = "handoff/e3/oeiras_xsf.lef"
built     = "build/flow/handoff/oeiras_xsf.lef"

[[rebuilt]]
committed = "handoff/e3/oeiras_xsf_slow.lib"
built     = "build/flow/handoff/oeiras_xsf_slow.lib"

[[rebuilt]]
committed = "handoff/e3/oeiras_xsf_typical.lib"
built     = "build/flow/handoff/oeiras_xsf_typical.lib"

[[rebuilt]]
committed = "handoff/e3/oeiras_xsf_fast.lib"
built     = "build/flow/handoff/oeiras_xsf_fast.lib"
