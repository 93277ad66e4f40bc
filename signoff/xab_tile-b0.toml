include = "signoff/xab_tile.limits.toml"
design = "design-b0.json"

# Folders of the two revisions
[vars]
a0 = "build/xab_tile"
b0 = "build/b0"

[files]
synth = "$b0/xab_tile/synth/xab_tile.v"
def = "$b0/xab_tile/final/xab_tile.def"
gds = "$b0/xab_tile/final/xab_tile.gds"

# Metal-only change of the routed A0. The fabric side's spare flops leave the core tree, on
# which A0 placed every spare flop, for leaves of the fabric tree.
[frozen]
start = "$a0/final/xab_tile.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V0"]
except = ["spare_*"]
reason = "the respin wires spare cells that A0 placed with their inputs tied, and moves the clock pins of the spare flops that serve the fabric domain to the fabric tree"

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
lef = "$b0/xab_slice/views/xab_slice.lef"
gds = "$b0/xab_slice/final/xab_slice.gds"
lib = { slow = "$b0/xab_slice/views/xab_slice_slow.lib", fast = "$b0/xab_slice/views/xab_slice_fast.lib", typical = "$b0/xab_slice/views/xab_slice_typical.lib" }
report = "build/signoff/xab_slice-b0/report.json"

# Crossings between clk_core and clk_fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q", "u_bridge.acknowledge_q", "u_control.phase_q", "u_done_sync.toggle_q"]
reason = "bridge request and acknowledge levels, the Gray-coded phase (three stages) and the DONE toggle, each into a synchronizer of its own"

# The padding-drop toggle and its acknowledge, on spare flops that go by their output nets
[[crossing]]
scheme = "synchroniser"
from = ["b0_pad_toggle_n", "b0_pad_sync2_n"]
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

# The chip's feed points: a 20 um checkerboard at least 20 um inside the edges,
# VDD where (x + y) / 20 is even, each on the nearest M7 strap of its net
[power]
sources.VDD = [
  ["M7", 23.181, 20.0],
  ["M7", 23.181, 60.0],
  ["M7", 23.181, 100.0],
  ["M7", 23.181, 140.0],
  ["M7", 23.181, 180.0],
  ["M7", 23.181, 220.0],
  ["M7", 23.181, 260.0],
  ["M7", 23.181, 300.0],
  ["M7", 23.181, 340.0],
  ["M7", 23.181, 380.0],
  ["M7", 23.181, 420.0],
  ["M7", 43.101, 40.0],
  ["M7", 43.101, 80.0],
  ["M7", 43.101, 120.0],
  ["M7", 43.101, 160.0],
  ["M7", 43.101, 200.0],
  ["M7", 43.101, 240.0],
  ["M7", 43.101, 280.0],
  ["M7", 43.101, 320.0],
  ["M7", 43.101, 360.0],
  ["M7", 43.101, 400.0],
  ["M7", 43.101, 440.0],
  ["M7", 63.021, 20.0],
  ["M7", 63.021, 60.0],
  ["M7", 63.021, 100.0],
  ["M7", 63.021, 140.0],
  ["M7", 63.021, 180.0],
  ["M7", 63.021, 220.0],
  ["M7", 63.021, 260.0],
  ["M7", 63.021, 300.0],
  ["M7", 63.021, 340.0],
  ["M7", 63.021, 380.0],
  ["M7", 63.021, 420.0],
  ["M7", 82.941, 40.0],
  ["M7", 82.941, 80.0],
  ["M7", 82.941, 120.0],
  ["M7", 82.941, 160.0],
  ["M7", 82.941, 200.0],
  ["M7", 82.941, 240.0],
  ["M7", 82.941, 280.0],
  ["M7", 82.941, 320.0],
  ["M7", 82.941, 360.0],
  ["M7", 82.941, 400.0],
  ["M7", 82.941, 440.0],
  ["M7", 102.861, 20.0],
  ["M7", 102.861, 60.0],
  ["M7", 102.861, 100.0],
  ["M7", 102.861, 140.0],
  ["M7", 102.861, 180.0],
  ["M7", 102.861, 220.0],
  ["M7", 102.861, 260.0],
  ["M7", 102.861, 300.0],
  ["M7", 102.861, 340.0],
  ["M7", 102.861, 380.0],
  ["M7", 102.861, 420.0],
  ["M7", 122.781, 40.0],
  ["M7", 122.781, 80.0],
  ["M7", 122.781, 120.0],
  ["M7", 122.781, 160.0],
  ["M7", 122.781, 200.0],
  ["M7", 122.781, 240.0],
  ["M7", 122.781, 280.0],
  ["M7", 122.781, 320.0],
  ["M7", 122.781, 360.0],
  ["M7", 122.781, 400.0],
  ["M7", 122.781, 440.0],
  ["M7", 142.701, 20.0],
  ["M7", 142.701, 60.0],
  ["M7", 142.701, 100.0],
  ["M7", 142.701, 140.0],
  ["M7", 142.701, 180.0],
  ["M7", 142.701, 220.0],
  ["M7", 142.701, 260.0],
  ["M7", 142.701, 300.0],
  ["M7", 142.701, 340.0],
  ["M7", 142.701, 380.0],
  ["M7", 142.701, 420.0],
]
sources.VSS = [
  ["M7", 22.253, 40.0],
  ["M7", 22.253, 80.0],
  ["M7", 22.253, 120.0],
  ["M7", 22.253, 160.0],
  ["M7", 22.253, 200.0],
  ["M7", 22.253, 240.0],
  ["M7", 22.253, 280.0],
  ["M7", 22.253, 320.0],
  ["M7", 22.253, 360.0],
  ["M7", 22.253, 400.0],
  ["M7", 22.253, 440.0],
  ["M7", 42.173, 20.0],
  ["M7", 42.173, 60.0],
  ["M7", 42.173, 100.0],
  ["M7", 42.173, 140.0],
  ["M7", 42.173, 180.0],
  ["M7", 42.173, 220.0],
  ["M7", 42.173, 260.0],
  ["M7", 42.173, 300.0],
  ["M7", 42.173, 340.0],
  ["M7", 42.173, 380.0],
  ["M7", 42.173, 420.0],
  ["M7", 62.093, 40.0],
  ["M7", 62.093, 80.0],
  ["M7", 62.093, 120.0],
  ["M7", 62.093, 160.0],
  ["M7", 62.093, 200.0],
  ["M7", 62.093, 240.0],
  ["M7", 62.093, 280.0],
  ["M7", 62.093, 320.0],
  ["M7", 62.093, 360.0],
  ["M7", 62.093, 400.0],
  ["M7", 62.093, 440.0],
  ["M7", 82.013, 20.0],
  ["M7", 82.013, 60.0],
  ["M7", 82.013, 100.0],
  ["M7", 82.013, 140.0],
  ["M7", 82.013, 180.0],
  ["M7", 82.013, 220.0],
  ["M7", 82.013, 260.0],
  ["M7", 82.013, 300.0],
  ["M7", 82.013, 340.0],
  ["M7", 82.013, 380.0],
  ["M7", 82.013, 420.0],
  ["M7", 101.933, 40.0],
  ["M7", 101.933, 80.0],
  ["M7", 101.933, 120.0],
  ["M7", 101.933, 160.0],
  ["M7", 101.933, 200.0],
  ["M7", 101.933, 240.0],
  ["M7", 101.933, 280.0],
  ["M7", 101.933, 320.0],
  ["M7", 101.933, 360.0],
  ["M7", 101.933, 400.0],
  ["M7", 101.933, 440.0],
  ["M7", 121.853, 20.0],
  ["M7", 121.853, 60.0],
  ["M7", 121.853, 100.0],
  ["M7", 121.853, 140.0],
  ["M7", 121.853, 180.0],
  ["M7", 121.853, 220.0],
  ["M7", 121.853, 260.0],
  ["M7", 121.853, 300.0],
  ["M7", 121.853, 340.0],
  ["M7", 121.853, 380.0],
  ["M7", 121.853, 420.0],
  ["M7", 141.773, 40.0],
  ["M7", 141.773, 80.0],
  ["M7", 141.773, 120.0],
  ["M7", 141.773, 160.0],
  ["M7", 141.773, 200.0],
  ["M7", 141.773, 240.0],
  ["M7", 141.773, 280.0],
  ["M7", 141.773, 320.0],
  ["M7", 141.773, 360.0],
  ["M7", 141.773, 400.0],
  ["M7", 141.773, 440.0],
]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, and the respin's flops join them"
