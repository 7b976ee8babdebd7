# ============================================================================
# fm_slice.toml : sign-off configuration of the distance slice
# ============================================================================

include = "signoff/fm_slice.limits.toml"
design  = "designs/fm_slice.json"

[files]
synth = "build/fm_slice/1_synth.v"
odb   = "build/fm_slice/6_final.odb"
gds   = "build/fm_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/fm_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/fm_slice/shift.sdc"]

# Port budgets
# From the mean clock arrival at the slice's registers: the top's share of
# the cycle for its channel, widened by the slices' offsets against the
# top's mean and the 25 ps by which a top register may be clocked off that
# mean (specification, section Port budgets). The scan inputs hang on the
# top's scan ports, and in shift the scan outputs feed a lockup latch that
# takes them on the falling edge.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.64]
output_ns = [-0.025, 0.64]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.04]
output_ns = [-0.025, 4.04]

[[timing.port]]
name      = ["scan_in*", "scan_en", "scan_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.815]

[[timing.port]]
name      = ["scan_in*", "scan_en", "scan_mode"]
modes     = ["shift"]
input_ns  = [0.0, 4.265]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [-0.025, 5.04]

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10.0

# Bench of the slice alone
# The top reaches the slice only through its load path, engines and
# crossbar, which hold the inputs that no valid qualifies, so this bench
# drives the slice ports directly.
[[extra_bench]]
top       = "fm_slice_tb"
files     = ["tb/fm_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=traffic +slice=0 +seed=1", "+test=traffic +slice=1 +seed=2",
             "+test=traffic +slice=2 +seed=3", "+test=traffic +slice=3 +seed=4"]

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Scan
# The flow swaps every flip-flop for its scan twin and stitches two chains
# by location after placement. The RTL declares the scan ports and ties the
# outputs low until then.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after placement"

# The slice returns squared distances, so synthesis ties the sign bit of
# the FP32 result low.
[[allow]]
what   = "constant_output"
names  = ["ret_distance[31]"]
reason = "sign bit of a squared distance, always 0"
