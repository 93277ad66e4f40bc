include = "signoff/xab_tile.limits.toml"
design = "design.json"

[files]
synth = "build/xab_tile/synth/xab_tile.v"
def = "build/xab_tile/final/xab_tile.def"
gds = "build/xab_tile/final/xab_tile.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/xab_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xab_tile_shift.sdc"]

# Ports and modes that the interface budgets leave open (clocks, resets, scan in
# func, the buses in shift) take the tester's share of the period
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# K/V buffer and the slices' banks
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Hardened slice
[[macro]]
name = "xab_slice"
lef = "build/xab_slice/views/xab_slice.lef"
gds = "build/xab_slice/final/xab_slice.gds"
lib = { slow = "build/xab_slice/views/xab_slice_slow.lib", fast = "build/xab_slice/views/xab_slice_fast.lib", typical = "build/xab_slice/views/xab_slice_typical.lib" }
report = "build/signoff/xab_slice/report.json"

# Crossings between clk_core and clk_fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q", "u_bridge.acknowledge_q", "u_control.phase_q", "u_done_sync.toggle_q"]
reason = "bridge request and acknowledge levels, the Gray-coded phase (three stages) and the DONE toggle, each into a synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["rst_fabric_n"]
to = ["u_bridge.u_fabric_up_sync.stage1_q"]
reason = "the fabric reset's copy in the core domain, which clears only the bridge's core side"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "asserted asynchronously and released through the core reset synchronizer; its copy in the fabric domain is a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.start_q", "u_bridge.enc_rows_q", "u_bridge.qblocks_q"]
reason = "START and CONFIG held in bridge registers from before the request rises until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.reject_q", "u_bridge.stalls_q", "u_bridge.blocks_q"]
reason = "reject bit and counter snapshots held in the core until the fabric has seen the acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data reaches only the scan inputs of flops, which scan_en holds unselected in func"

# AHB-Lite fields that a word-only slave does not decode
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every access is taken as a word, and NONSEQ and SEQ are treated alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[7]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]"]
reason = "no register has a writable bit there: CONFIG bits 15:7 read 0, and STATUS clears only bits 8 and 9"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
