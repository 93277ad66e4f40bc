include = "signoff/xab_slice.limits.toml"
design = "designs/xab_slice-c0.json"

[files]
synth = "build/c0/xab_slice/synth/xab_slice.v"
def = "build/c0/xab_slice/final/xab_slice.def"
gds = "build/c0/xab_slice/final/xab_slice.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/xab_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xab_slice_shift.sdc"]

# Boundary budgets as shares of the period, which the tile's side completes
[[timing.port]]
name = "in_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_core_n"
input_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Banks
[[macro]]
name = "fakeram_256x64"

# K/V buffer of the tile around the slice in the bench
[[macro]]
name = "fakeram_256x128"

# Scan
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice's reset arrives synchronized from the tile, where scan_mode holds it inactive, so the slice has nothing of its own to hold in test mode"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
