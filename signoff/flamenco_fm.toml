# ============================================================================
# flamenco_fm.toml : sign-off configuration of the top level
# ============================================================================

# The bump feed points are written by make power-sources
include  = ["signoff/flamenco_fm.limits.toml", "signoff/flamenco_fm.power.toml"]
design   = "design.json"
patience = 4

# The routed slice's views. CI's early run reads views of the placed slice
# instead (-D slice_views=build/fm_slice/placed_views).
[vars]
slice_views = "build/fm_slice/views"

[files]
synth = "build/flamenco_fm/1_synth.v"
odb   = "build/flamenco_fm/6_final.odb"
gds   = "build/flamenco_fm/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/flamenco_fm/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/flamenco_fm/shift.sdc"]

# Hardened slice
[[macro]]
name = "fm_slice"
lef  = "$slice_views/fm_slice.lef"
gds  = "build/fm_slice/6_final.gds"
lib  = { slow = "$slice_views/fm_slice_ss.lib", typical = "$slice_views/fm_slice_tt.lib", fast = "$slice_views/fm_slice_ff.lib" }

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# Scan
# The flow swaps every flip-flop for its scan twin and stitches eight chains
# by location after placement, each through one of a slice's chains. The
# RTL declares the scan ports.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after placement"

# A lockup latch joins the ring clock's flops to the core clock's in a chain.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latch between the ring_clk and clk segments of a chain"
