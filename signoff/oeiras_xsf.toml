# ------------------------------------------------------------------
# oeiras_xsf.toml   sign-off configuration of the slice
# ------------------------------------------------------------------

include = "signoff/oeiras_xsf.limits.toml"
design  = "design.json"
patience = 4

[vars]
work    = "flow"
variant = "base"

[files]
synth = "build/$work/results/asap7/oeiras_xsf/base/1_2_yosys.v"
odb   = "build/$work/results/asap7/oeiras_xsf/$variant/6_final.odb"
gds   = "build/$work/results/asap7/oeiras_xsf/$variant/6_final.gds"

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

# Each bump is a 14 um pad over the four-strap M9 bus of its net (flow/pdn.tcl),
# VSS columns at x = 13.36 + 50k um and VDD columns 25 um east of them, rows at
# y = 25 + 50k um. A pad touches every strap of its bus, so each bump feeds
# the grid at four straps by three rows 5 um apart.
[power]
mode = "func"
sources.VDD = [
    ["M9", 32.36, 20.0], ["M9", 32.36, 25.0], ["M9", 32.36, 30.0], ["M9", 36.36, 20.0], ["M9", 36.36, 25.0], ["M9", 36.36, 30.0],
    ["M9", 40.36, 20.0], ["M9", 40.36, 25.0], ["M9", 40.36, 30.0], ["M9", 44.36, 20.0], ["M9", 44.36, 25.0], ["M9", 44.36, 30.0],
    ["M9", 32.36, 70.0], ["M9", 32.36, 75.0], ["M9", 32.36, 80.0], ["M9", 36.36, 70.0], ["M9", 36.36, 75.0], ["M9", 36.36, 80.0],
    ["M9", 40.36, 70.0], ["M9", 40.36, 75.0], ["M9", 40.36, 80.0], ["M9", 44.36, 70.0], ["M9", 44.36, 75.0], ["M9", 44.36, 80.0],
    ["M9", 32.36, 120.0], ["M9", 32.36, 125.0], ["M9", 32.36, 130.0], ["M9", 36.36, 120.0], ["M9", 36.36, 125.0], ["M9", 36.36, 130.0],
    ["M9", 40.36, 120.0], ["M9", 40.36, 125.0], ["M9", 40.36, 130.0], ["M9", 44.36, 120.0], ["M9", 44.36, 125.0], ["M9", 44.36, 130.0],
    ["M9", 32.36, 170.0], ["M9", 32.36, 175.0], ["M9", 32.36, 180.0], ["M9", 36.36, 170.0], ["M9", 36.36, 175.0], ["M9", 36.36, 180.0],
    ["M9", 40.36, 170.0], ["M9", 40.36, 175.0], ["M9", 40.36, 180.0], ["M9", 44.36, 170.0], ["M9", 44.36, 175.0], ["M9", 44.36, 180.0],
    ["M9", 82.36, 20.0], ["M9", 82.36, 25.0], ["M9", 82.36, 30.0], ["M9", 86.36, 20.0], ["M9", 86.36, 25.0], ["M9", 86.36, 30.0],
    ["M9", 90.36, 20.0], ["M9", 90.36, 25.0], ["M9", 90.36, 30.0], ["M9", 94.36, 20.0], ["M9", 94.36, 25.0], ["M9", 94.36, 30.0],
    ["M9", 82.36, 70.0], ["M9", 82.36, 75.0], ["M9", 82.36, 80.0], ["M9", 86.36, 70.0], ["M9", 86.36, 75.0], ["M9", 86.36, 80.0],
    ["M9", 90.36, 70.0], ["M9", 90.36, 75.0], ["M9", 90.36, 80.0], ["M9", 94.36, 70.0], ["M9", 94.36, 75.0], ["M9", 94.36, 80.0],
    ["M9", 82.36, 120.0], ["M9", 82.36, 125.0], ["M9", 82.36, 130.0], ["M9", 86.36, 120.0], ["M9", 86.36, 125.0], ["M9", 86.36, 130.0],
    ["M9", 90.36, 120.0], ["M9", 90.36, 125.0], ["M9", 90.36, 130.0], ["M9", 94.36, 120.0], ["M9", 94.36, 125.0], ["M9", 94.36, 130.0],
    ["M9", 82.36, 170.0], ["M9", 82.36, 175.0], ["M9", 82.36, 180.0], ["M9", 86.36, 170.0], ["M9", 86.36, 175.0], ["M9", 86.36, 180.0],
    ["M9", 90.36, 170.0], ["M9", 90.36, 175.0], ["M9", 90.36, 180.0], ["M9", 94.36, 170.0], ["M9", 94.36, 175.0], ["M9", 94.36, 180.0],
    ["M9", 132.36, 20.0], ["M9", 132.36, 25.0], ["M9", 132.36, 30.0], ["M9", 136.36, 20.0], ["M9", 136.36, 25.0], ["M9", 136.36, 30.0],
    ["M9", 140.36, 20.0], ["M9", 140.36, 25.0], ["M9", 140.36, 30.0], ["M9", 144.36, 20.0], ["M9", 144.36, 25.0], ["M9", 144.36, 30.0],
    ["M9", 132.36, 70.0], ["M9", 132.36, 75.0], ["M9", 132.36, 80.0], ["M9", 136.36, 70.0], ["M9", 136.36, 75.0], ["M9", 136.36, 80.0],
    ["M9", 140.36, 70.0], ["M9", 140.36, 75.0], ["M9", 140.36, 80.0], ["M9", 144.36, 70.0], ["M9", 144.36, 75.0], ["M9", 144.36, 80.0],
    ["M9", 132.36, 120.0], ["M9", 132.36, 125.0], ["M9", 132.36, 130.0], ["M9", 136.36, 120.0], ["M9", 136.36, 125.0], ["M9", 136.36, 130.0],
    ["M9", 140.36, 120.0], ["M9", 140.36, 125.0], ["M9", 140.36, 130.0], ["M9", 144.36, 120.0], ["M9", 144.36, 125.0], ["M9", 144.36, 130.0],
    ["M9", 132.36, 170.0], ["M9", 132.36, 175.0], ["M9", 132.36, 180.0], ["M9", 136.36, 170.0], ["M9", 136.36, 175.0], ["M9", 136.36, 180.0],
    ["M9", 140.36, 170.0], ["M9", 140.36, 175.0], ["M9", 140.36, 180.0], ["M9", 144.36, 170.0], ["M9", 144.36, 175.0], ["M9", 144.36, 180.0],
    ["M9", 182.36, 20.0], ["M9", 182.36, 25.0], ["M9", 182.36, 30.0], ["M9", 186.36, 20.0], ["M9", 186.36, 25.0], ["M9", 186.36, 30.0],
    ["M9", 190.36, 20.0], ["M9", 190.36, 25.0], ["M9", 190.36, 30.0], ["M9", 194.36, 20.0], ["M9", 194.36, 25.0], ["M9", 194.36, 30.0],
    ["M9", 182.36, 70.0], ["M9", 182.36, 75.0], ["M9", 182.36, 80.0], ["M9", 186.36, 70.0], ["M9", 186.36, 75.0], ["M9", 186.36, 80.0],
    ["M9", 190.36, 70.0], ["M9", 190.36, 75.0], ["M9", 190.36, 80.0], ["M9", 194.36, 70.0], ["M9", 194.36, 75.0], ["M9", 194.36, 80.0],
    ["M9", 182.36, 120.0], ["M9", 182.36, 125.0], ["M9", 182.36, 130.0], ["M9", 186.36, 120.0], ["M9", 186.36, 125.0], ["M9", 186.36, 130.0],
    ["M9", 190.36, 120.0], ["M9", 190.36, 125.0], ["M9", 190.36, 130.0], ["M9", 194.36, 120.0], ["M9", 194.36, 125.0], ["M9", 194.36, 130.0],
    ["M9", 182.36, 170.0], ["M9", 182.36, 175.0], ["M9", 182.36, 180.0], ["M9", 186.36, 170.0], ["M9", 186.36, 175.0], ["M9", 186.36, 180.0],
    ["M9", 190.36, 170.0], ["M9", 190.36, 175.0], ["M9", 190.36, 180.0], ["M9", 194.36, 170.0], ["M9", 194.36, 175.0], ["M9", 194.36, 180.0],
]
sources.VSS = [
    ["M9", 7.36, 20.0], ["M9", 7.36, 25.0], ["M9", 7.36, 30.0], ["M9", 11.36, 20.0], ["M9", 11.36, 25.0], ["M9", 11.36, 30.0],
    ["M9", 15.36, 20.0], ["M9", 15.36, 25.0], ["M9", 15.36, 30.0], ["M9", 19.36, 20.0], ["M9", 19.36, 25.0], ["M9", 19.36, 30.0],
    ["M9", 7.36, 70.0], ["M9", 7.36, 75.0], ["M9", 7.36, 80.0], ["M9", 11.36, 70.0], ["M9", 11.36, 75.0], ["M9", 11.36, 80.0],
    ["M9", 15.36, 70.0], ["M9", 15.36, 75.0], ["M9", 15.36, 80.0], ["M9", 19.36, 70.0], ["M9", 19.36, 75.0], ["M9", 19.36, 80.0],
    ["M9", 7.36, 120.0], ["M9", 7.36, 125.0], ["M9", 7.36, 130.0], ["M9", 11.36, 120.0], ["M9", 11.36, 125.0], ["M9", 11.36, 130.0],
    ["M9", 15.36, 120.0], ["M9", 15.36, 125.0], ["M9", 15.36, 130.0], ["M9", 19.36, 120.0], ["M9", 19.36, 125.0], ["M9", 19.36, 130.0],
    ["M9", 7.36, 170.0], ["M9", 7.36, 175.0], ["M9", 7.36, 180.0], ["M9", 11.36, 170.0], ["M9", 11.36, 175.0], ["M9", 11.36, 180.0],
    ["M9", 15.36, 170.0], ["M9", 15.36, 175.0], ["M9", 15.36, 180.0], ["M9", 19.36, 170.0], ["M9", 19.36, 175.0], ["M9", 19.36, 180.0],
    ["M9", 57.36, 20.0], ["M9", 57.36, 25.0], ["M9", 57.36, 30.0], ["M9", 61.36, 20.0], ["M9", 61.36, 25.0], ["M9", 61.36, 30.0],
    ["M9", 65.36, 20.0], ["M9", 65.36, 25.0], ["M9", 65.36, 30.0], ["M9", 69.36, 20.0], ["M9", 69.36, 25.0], ["M9", 69.36, 30.0],
    ["M9", 57.36, 70.0], ["M9", 57.36, 75.0], ["M9", 57.36, 80.0], ["M9", 61.36, 70.0], ["M9", 61.36, 75.0], ["M9", 61.36, 80.0],
    ["M9", 65.36, 70.0], ["M9", 65.36, 75.0], ["M9", 65.36, 80.0], ["M9", 69.36, 70.0], ["M9", 69.36, 75.0], ["M9", 69.36, 80.0],
    ["M9", 57.36, 120.0], ["M9", 57.36, 125.0], ["M9", 57.36, 130.0], ["M9", 61.36, 120.0], ["M9", 61.36, 125.0], ["M9", 61.36, 130.0],
    ["M9", 65.36, 120.0], ["M9", 65.36, 125.0], ["M9", 65.36, 130.0], ["M9", 69.36, 120.0], ["M9", 69.36, 125.0], ["M9", 69.36, 130.0],
    ["M9", 57.36, 170.0], ["M9", 57.36, 175.0], ["M9", 57.36, 180.0], ["M9", 61.36, 170.0], ["M9", 61.36, 175.0], ["M9", 61.36, 180.0],
    ["M9", 65.36, 170.0], ["M9", 65.36, 175.0], ["M9", 65.36, 180.0], ["M9", 69.36, 170.0], ["M9", 69.36, 175.0], ["M9", 69.36, 180.0],
    ["M9", 107.36, 20.0], ["M9", 107.36, 25.0], ["M9", 107.36, 30.0], ["M9", 111.36, 20.0], ["M9", 111.36, 25.0], ["M9", 111.36, 30.0],
    ["M9", 115.36, 20.0], ["M9", 115.36, 25.0], ["M9", 115.36, 30.0], ["M9", 119.36, 20.0], ["M9", 119.36, 25.0], ["M9", 119.36, 30.0],
    ["M9", 107.36, 70.0], ["M9", 107.36, 75.0], ["M9", 107.36, 80.0], ["M9", 111.36, 70.0], ["M9", 111.36, 75.0], ["M9", 111.36, 80.0],
    ["M9", 115.36, 70.0], ["M9", 115.36, 75.0], ["M9", 115.36, 80.0], ["M9", 119.36, 70.0], ["M9", 119.36, 75.0], ["M9", 119.36, 80.0],
    ["M9", 107.36, 120.0], ["M9", 107.36, 125.0], ["M9", 107.36, 130.0], ["M9", 111.36, 120.0], ["M9", 111.36, 125.0], ["M9", 111.36, 130.0],
    ["M9", 115.36, 120.0], ["M9", 115.36, 125.0], ["M9", 115.36, 130.0], ["M9", 119.36, 120.0], ["M9", 119.36, 125.0], ["M9", 119.36, 130.0],
    ["M9", 107.36, 170.0], ["M9", 107.36, 175.0], ["M9", 107.36, 180.0], ["M9", 111.36, 170.0], ["M9", 111.36, 175.0], ["M9", 111.36, 180.0],
    ["M9", 115.36, 170.0], ["M9", 115.36, 175.0], ["M9", 115.36, 180.0], ["M9", 119.36, 170.0], ["M9", 119.36, 175.0], ["M9", 119.36, 180.0],
    ["M9", 157.36, 20.0], ["M9", 157.36, 25.0], ["M9", 157.36, 30.0], ["M9", 161.36, 20.0], ["M9", 161.36, 25.0], ["M9", 161.36, 30.0],
    ["M9", 165.36, 20.0], ["M9", 165.36, 25.0], ["M9", 165.36, 30.0], ["M9", 169.36, 20.0], ["M9", 169.36, 25.0], ["M9", 169.36, 30.0],
    ["M9", 157.36, 70.0], ["M9", 157.36, 75.0], ["M9", 157.36, 80.0], ["M9", 161.36, 70.0], ["M9", 161.36, 75.0], ["M9", 161.36, 80.0],
    ["M9", 165.36, 70.0], ["M9", 165.36, 75.0], ["M9", 165.36, 80.0], ["M9", 169.36, 70.0], ["M9", 169.36, 75.0], ["M9", 169.36, 80.0],
    ["M9", 157.36, 120.0], ["M9", 157.36, 125.0], ["M9", 157.36, 130.0], ["M9", 161.36, 120.0], ["M9", 161.36, 125.0], ["M9", 161.36, 130.0],
    ["M9", 165.36, 120.0], ["M9", 165.36, 125.0], ["M9", 165.36, 130.0], ["M9", 169.36, 120.0], ["M9", 169.36, 125.0], ["M9", 169.36, 130.0],
    ["M9", 157.36, 170.0], ["M9", 157.36, 175.0], ["M9", 157.36, 180.0], ["M9", 161.36, 170.0], ["M9", 161.36, 175.0], ["M9", 161.36, 180.0],
    ["M9", 165.36, 170.0], ["M9", 165.36, 175.0], ["M9", 165.36, 180.0], ["M9", 169.36, 170.0], ["M9", 169.36, 175.0], ["M9", 169.36, 180.0],
    ["M9", 207.36, 20.0], ["M9", 207.36, 25.0], ["M9", 207.36, 30.0], ["M9", 211.36, 20.0], ["M9", 211.36, 25.0], ["M9", 211.36, 30.0],
    ["M9", 215.36, 20.0], ["M9", 215.36, 25.0], ["M9", 215.36, 30.0], ["M9", 219.36, 20.0], ["M9", 219.36, 25.0], ["M9", 219.36, 30.0],
    ["M9", 207.36, 70.0], ["M9", 207.36, 75.0], ["M9", 207.36, 80.0], ["M9", 211.36, 70.0], ["M9", 211.36, 75.0], ["M9", 211.36, 80.0],
    ["M9", 215.36, 70.0], ["M9", 215.36, 75.0], ["M9", 215.36, 80.0], ["M9", 219.36, 70.0], ["M9", 219.36, 75.0], ["M9", 219.36, 80.0],
    ["M9", 207.36, 120.0], ["M9", 207.36, 125.0], ["M9", 207.36, 130.0], ["M9", 211.36, 120.0], ["M9", 211.36, 125.0], ["M9", 211.36, 130.0],
    ["M9", 215.36, 120.0], ["M9", 215.36, 125.0], ["M9", 215.36, 130.0], ["M9", 219.36, 120.0], ["M9", 219.36, 125.0], ["M9", 219.36, 130.0],
    ["M9", 207.36, 170.0], ["M9", 207.36, 175.0], ["M9", 207.36, 180.0], ["M9", 211.36, 170.0], ["M9", 211.36, 175.0], ["M9", 211.36, 180.0],
    ["M9", 215.36, 170.0], ["M9", 215.36, 175.0], ["M9", 215.36, 180.0], ["M9", 219.36, 170.0], ["M9", 219.36, 175.0], ["M9", 219.36, 180.0],
]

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
reason = "DLLx1 lockup latches where a scan chain changes clock or clock-tree quadrant"

[[allow]]
what   = "constant_output"
names  = ["m_meta_tkeep"]
reason = "metadata leaves in whole 8-byte beats, so every m_meta beat keeps all eight bytes"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

# In scan_mode the reset synchronizer is bypassed, so the tester drives the
# synchronous resets straight from rst_n.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "reset synchronizer bypassed in scan_mode; rst_n is a tester-driven input there"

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
             "u_ingress.current_sep_q", "u_ingress.outstanding_head_q", "u_ingress.record_head_q", "u_mbist.state"]
reason = "flat synthesis merges equal registers and recodes small state machines and pointers, so these have no partner by name"
