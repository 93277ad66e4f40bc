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

# The chip's feed points: a 20 um checkerboard at least 20 um inside the edges,
# VDD where (x + y) / 20 is even, each on the nearest M7 strap of its net
[power]
sources.VDD = [
  ["M7", 23.208, 20.0],
  ["M7", 23.208, 60.0],
  ["M7", 23.208, 100.0],
  ["M7", 23.208, 140.0],
  ["M7", 23.208, 180.0],
  ["M7", 23.208, 220.0],
  ["M7", 23.208, 260.0],
  ["M7", 23.208, 300.0],
  ["M7", 23.208, 340.0],
  ["M7", 23.208, 380.0],
  ["M7", 23.208, 420.0],
  ["M7", 43.152, 40.0],
  ["M7", 43.152, 80.0],
  ["M7", 43.152, 120.0],
  ["M7", 43.152, 160.0],
  ["M7", 43.152, 200.0],
  ["M7", 43.152, 240.0],
  ["M7", 43.152, 280.0],
  ["M7", 43.152, 320.0],
  ["M7", 43.152, 360.0],
  ["M7", 43.152, 400.0],
  ["M7", 43.152, 440.0],
  ["M7", 63.096, 20.0],
  ["M7", 63.096, 60.0],
  ["M7", 63.096, 100.0],
  ["M7", 63.096, 140.0],
  ["M7", 63.096, 180.0],
  ["M7", 63.096, 220.0],
  ["M7", 63.096, 260.0],
  ["M7", 63.096, 300.0],
  ["M7", 63.096, 340.0],
  ["M7", 63.096, 380.0],
  ["M7", 63.096, 420.0],
  ["M7", 83.040, 40.0],
  ["M7", 83.040, 80.0],
  ["M7", 83.040, 120.0],
  ["M7", 83.040, 160.0],
  ["M7", 83.040, 200.0],
  ["M7", 83.040, 240.0],
  ["M7", 83.040, 280.0],
  ["M7", 83.040, 320.0],
  ["M7", 83.040, 360.0],
  ["M7", 83.040, 400.0],
  ["M7", 83.040, 440.0],
  ["M7", 102.984, 20.0],
  ["M7", 102.984, 60.0],
  ["M7", 102.984, 100.0],
  ["M7", 102.984, 140.0],
  ["M7", 102.984, 180.0],
  ["M7", 102.984, 220.0],
  ["M7", 102.984, 260.0],
  ["M7", 102.984, 300.0],
  ["M7", 102.984, 340.0],
  ["M7", 102.984, 380.0],
  ["M7", 102.984, 420.0],
  ["M7", 122.928, 40.0],
  ["M7", 122.928, 80.0],
  ["M7", 122.928, 120.0],
  ["M7", 122.928, 160.0],
  ["M7", 122.928, 200.0],
  ["M7", 122.928, 240.0],
  ["M7", 122.928, 280.0],
  ["M7", 122.928, 320.0],
  ["M7", 122.928, 360.0],
  ["M7", 122.928, 400.0],
  ["M7", 122.928, 440.0],
  ["M7", 142.872, 20.0],
  ["M7", 142.872, 60.0],
  ["M7", 142.872, 100.0],
  ["M7", 142.872, 140.0],
  ["M7", 142.872, 180.0],
  ["M7", 142.872, 220.0],
  ["M7", 142.872, 260.0],
  ["M7", 142.872, 300.0],
  ["M7", 142.872, 340.0],
  ["M7", 142.872, 380.0],
  ["M7", 142.872, 420.0],
]
sources.VSS = [
  ["M7", 22.280, 40.0],
  ["M7", 22.280, 80.0],
  ["M7", 22.280, 120.0],
  ["M7", 22.280, 160.0],
  ["M7", 22.280, 200.0],
  ["M7", 22.280, 240.0],
  ["M7", 22.280, 280.0],
  ["M7", 22.280, 320.0],
  ["M7", 22.280, 360.0],
  ["M7", 22.280, 400.0],
  ["M7", 22.280, 440.0],
  ["M7", 42.224, 20.0],
  ["M7", 42.224, 60.0],
  ["M7", 42.224, 100.0],
  ["M7", 42.224, 140.0],
  ["M7", 42.224, 180.0],
  ["M7", 42.224, 220.0],
  ["M7", 42.224, 260.0],
  ["M7", 42.224, 300.0],
  ["M7", 42.224, 340.0],
  ["M7", 42.224, 380.0],
  ["M7", 42.224, 420.0],
  ["M7", 62.168, 40.0],
  ["M7", 62.168, 80.0],
  ["M7", 62.168, 120.0],
  ["M7", 62.168, 160.0],
  ["M7", 62.168, 200.0],
  ["M7", 62.168, 240.0],
  ["M7", 62.168, 280.0],
  ["M7", 62.168, 320.0],
  ["M7", 62.168, 360.0],
  ["M7", 62.168, 400.0],
  ["M7", 62.168, 440.0],
  ["M7", 82.112, 20.0],
  ["M7", 82.112, 60.0],
  ["M7", 82.112, 100.0],
  ["M7", 82.112, 140.0],
  ["M7", 82.112, 180.0],
  ["M7", 82.112, 220.0],
  ["M7", 82.112, 260.0],
  ["M7", 82.112, 300.0],
  ["M7", 82.112, 340.0],
  ["M7", 82.112, 380.0],
  ["M7", 82.112, 420.0],
  ["M7", 102.056, 40.0],
  ["M7", 102.056, 80.0],
  ["M7", 102.056, 120.0],
  ["M7", 102.056, 160.0],
  ["M7", 102.056, 200.0],
  ["M7", 102.056, 240.0],
  ["M7", 102.056, 280.0],
  ["M7", 102.056, 320.0],
  ["M7", 102.056, 360.0],
  ["M7", 102.056, 400.0],
  ["M7", 102.056, 440.0],
  ["M7", 122.000, 20.0],
  ["M7", 122.000, 60.0],
  ["M7", 122.000, 100.0],
  ["M7", 122.000, 140.0],
  ["M7", 122.000, 180.0],
  ["M7", 122.000, 220.0],
  ["M7", 122.000, 260.0],
  ["M7", 122.000, 300.0],
  ["M7", 122.000, 340.0],
  ["M7", 122.000, 380.0],
  ["M7", 122.000, 420.0],
  ["M7", 141.944, 40.0],
  ["M7", 141.944, 80.0],
  ["M7", 141.944, 120.0],
  ["M7", 141.944, 160.0],
  ["M7", 141.944, 200.0],
  ["M7", 141.944, 240.0],
  ["M7", 141.944, 280.0],
  ["M7", 141.944, 320.0],
  ["M7", 141.944, 360.0],
  ["M7", 141.944, 400.0],
  ["M7", 141.944, 440.0],
]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
