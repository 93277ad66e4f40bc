include = "signoff/xab_tile.limits.toml"
design = "designs/xab_tile-c0.json"

[files]
synth = "build/c0/xab_tile/synth/xab_tile.v"
def = "build/c0/xab_tile/final/xab_tile.def"
gds = "build/c0/xab_tile/final/xab_tile.gds"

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

# Hardened slice of C0
[[macro]]
name = "xab_slice"
lef = "build/c0/xab_slice/views/xab_slice.lef"
gds = "build/c0/xab_slice/final/xab_slice.gds"
lib = { slow = "build/c0/xab_slice/views/xab_slice_slow.lib", fast = "build/c0/xab_slice/views/xab_slice_fast.lib", typical = "build/c0/xab_slice/views/xab_slice_typical.lib" }
report = "build/signoff/xab_slice-c0/report.json"

# Crossings between clk_core and clk_fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q", "u_bridge.acknowledge_q", "u_control.phase_q", "u_done_sync.toggle_q"]
reason = "bridge request and acknowledge levels, the Gray-coded phase (three stages) and the DONE toggle, each into a synchronizer of its own"

# The padded-row drop toggle and its return
[[crossing]]
scheme = "synchroniser"
from = ["u_pad_drop_sync.toggle_q", "u_pad_drop_sync.u_sync.stage_q"]
gated_by = ["u_bridge.u_fabric_up_sync.stage_q", "scan_mode"]
reason = "the PAD_DROP toggle into a fabric synchronizer, and the fabric's synchronized toggle back into a core synchronizer, which the fabric reset's core copy clears as it clears the DONE toggle"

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
names = ["ahb_hwdata[7]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]"]
reason = "no register has a writable bit there: CONFIG bits 15:7 read 0, and STATUS clears only bits 8 to 10"

# Compact outline, 5.9% under release 1.0's tile
[[goal]]
figure = "die_area_um2"
max = 74000

# Power at the sustained workload, with the SRAM clocks gated
[[goal]]
figure = "power_mw"
max = 190

# The chip's feed points: a 20 um checkerboard at least 20 um inside the edges,
# VDD where (x + y) / 20 is even, each on the nearest M7 strap of its net
[power]
sources.VDD = [
  ["M7", 20.925, 20.0],
  ["M7", 20.925, 60.0],
  ["M7", 20.925, 100.0],
  ["M7", 20.925, 140.0],
  ["M7", 20.925, 180.0],
  ["M7", 20.925, 220.0],
  ["M7", 20.925, 260.0],
  ["M7", 20.925, 300.0],
  ["M7", 20.925, 340.0],
  ["M7", 20.925, 380.0],
  ["M7", 20.925, 420.0],
  ["M7", 40.677, 40.0],
  ["M7", 40.677, 80.0],
  ["M7", 40.677, 120.0],
  ["M7", 40.677, 160.0],
  ["M7", 40.677, 200.0],
  ["M7", 40.677, 240.0],
  ["M7", 40.677, 280.0],
  ["M7", 40.677, 320.0],
  ["M7", 40.677, 360.0],
  ["M7", 40.677, 400.0],
  ["M7", 40.677, 440.0],
  ["M7", 60.429, 20.0],
  ["M7", 60.429, 60.0],
  ["M7", 60.429, 100.0],
  ["M7", 60.429, 140.0],
  ["M7", 60.429, 180.0],
  ["M7", 60.429, 220.0],
  ["M7", 60.429, 260.0],
  ["M7", 60.429, 300.0],
  ["M7", 60.429, 340.0],
  ["M7", 60.429, 380.0],
  ["M7", 60.429, 420.0],
  ["M7", 80.181, 40.0],
  ["M7", 80.181, 80.0],
  ["M7", 80.181, 120.0],
  ["M7", 80.181, 160.0],
  ["M7", 80.181, 200.0],
  ["M7", 80.181, 240.0],
  ["M7", 80.181, 280.0],
  ["M7", 80.181, 320.0],
  ["M7", 80.181, 360.0],
  ["M7", 80.181, 400.0],
  ["M7", 80.181, 440.0],
  ["M7", 99.933, 20.0],
  ["M7", 99.933, 60.0],
  ["M7", 99.933, 100.0],
  ["M7", 99.933, 140.0],
  ["M7", 99.933, 180.0],
  ["M7", 99.933, 220.0],
  ["M7", 99.933, 260.0],
  ["M7", 99.933, 300.0],
  ["M7", 99.933, 340.0],
  ["M7", 99.933, 380.0],
  ["M7", 99.933, 420.0],
  ["M7", 119.685, 40.0],
  ["M7", 119.685, 80.0],
  ["M7", 119.685, 120.0],
  ["M7", 119.685, 160.0],
  ["M7", 119.685, 200.0],
  ["M7", 119.685, 240.0],
  ["M7", 119.685, 280.0],
  ["M7", 119.685, 320.0],
  ["M7", 119.685, 360.0],
  ["M7", 119.685, 400.0],
  ["M7", 119.685, 440.0],
  ["M7", 139.437, 20.0],
  ["M7", 139.437, 60.0],
  ["M7", 139.437, 100.0],
  ["M7", 139.437, 140.0],
  ["M7", 139.437, 180.0],
  ["M7", 139.437, 220.0],
  ["M7", 139.437, 260.0],
  ["M7", 139.437, 300.0],
  ["M7", 139.437, 340.0],
  ["M7", 139.437, 380.0],
  ["M7", 139.437, 420.0],
]
sources.VSS = [
  ["M7", 19.997, 40.0],
  ["M7", 19.997, 80.0],
  ["M7", 19.997, 120.0],
  ["M7", 19.997, 160.0],
  ["M7", 19.997, 200.0],
  ["M7", 19.997, 240.0],
  ["M7", 19.997, 280.0],
  ["M7", 19.997, 320.0],
  ["M7", 19.997, 360.0],
  ["M7", 19.997, 400.0],
  ["M7", 19.997, 440.0],
  ["M7", 39.749, 20.0],
  ["M7", 39.749, 60.0],
  ["M7", 39.749, 100.0],
  ["M7", 39.749, 140.0],
  ["M7", 39.749, 180.0],
  ["M7", 39.749, 220.0],
  ["M7", 39.749, 260.0],
  ["M7", 39.749, 300.0],
  ["M7", 39.749, 340.0],
  ["M7", 39.749, 380.0],
  ["M7", 39.749, 420.0],
  ["M7", 59.501, 40.0],
  ["M7", 59.501, 80.0],
  ["M7", 59.501, 120.0],
  ["M7", 59.501, 160.0],
  ["M7", 59.501, 200.0],
  ["M7", 59.501, 240.0],
  ["M7", 59.501, 280.0],
  ["M7", 59.501, 320.0],
  ["M7", 59.501, 360.0],
  ["M7", 59.501, 400.0],
  ["M7", 59.501, 440.0],
  ["M7", 79.253, 20.0],
  ["M7", 79.253, 60.0],
  ["M7", 79.253, 100.0],
  ["M7", 79.253, 140.0],
  ["M7", 79.253, 180.0],
  ["M7", 79.253, 220.0],
  ["M7", 79.253, 260.0],
  ["M7", 79.253, 300.0],
  ["M7", 79.253, 340.0],
  ["M7", 79.253, 380.0],
  ["M7", 79.253, 420.0],
  ["M7", 99.005, 40.0],
  ["M7", 99.005, 80.0],
  ["M7", 99.005, 120.0],
  ["M7", 99.005, 160.0],
  ["M7", 99.005, 200.0],
  ["M7", 99.005, 240.0],
  ["M7", 99.005, 280.0],
  ["M7", 99.005, 320.0],
  ["M7", 99.005, 360.0],
  ["M7", 99.005, 400.0],
  ["M7", 99.005, 440.0],
  ["M7", 118.757, 20.0],
  ["M7", 118.757, 60.0],
  ["M7", 118.757, 100.0],
  ["M7", 118.757, 140.0],
  ["M7", 118.757, 180.0],
  ["M7", 118.757, 220.0],
  ["M7", 118.757, 260.0],
  ["M7", 118.757, 300.0],
  ["M7", 118.757, 340.0],
  ["M7", 118.757, 380.0],
  ["M7", 118.757, 420.0],
  ["M7", 141.009, 40.0],
  ["M7", 141.009, 80.0],
  ["M7", 141.009, 120.0],
  ["M7", 141.009, 160.0],
  ["M7", 141.009, 200.0],
  ["M7", 141.009, 240.0],
  ["M7", 141.009, 280.0],
  ["M7", 141.009, 320.0],
  ["M7", 141.009, 360.0],
  ["M7", 141.009, 400.0],
  ["M7", 141.009, 440.0],
]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
