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

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
