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
# The command takes one model a corner. The fast corner gets the early
# model, whose outputs leave at their earliest arrival, since hold binds
# there and setup at FF has hundreds of picoseconds to spare. Flat timing
# checks both corners with both levels' netlists.
[[macro]]
name = "fm_slice"
lef  = "$slice_views/fm_slice.lef"
gds  = "build/fm_slice/6_final.gds"
lib  = { slow = "$slice_views/fm_slice_ss.lib", typical = "$slice_views/fm_slice_tt.lib", fast = "$slice_views/fm_slice_ff_early.lib" }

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
# by location after placement. Each chain runs through one of a slice's
# chains first, so the slices' scan_in pins keep the RTL's connection to
# the scan_in ports. The RTL declares the scan ports.
# The scan flops' SI pins are held too. They are unused while scan_en is
# low, and without the hold the chain order and its lockup latches decided
# whether the RTL comparison paired the merged and renamed registers (the
# same final netlist failed with them free and passed with them held).
[[inserted]]
hold   = { scan_en = 0, "SDFH*/SI" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after placement"

# A lockup latch joins the ring clock's flops to the core clock's in a chain.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latch between the ring_clk and clk segments of a chain"

[[allow]]
what   = "constant_output"
names  = ["res_tdata[31]", "res_tdata[52]"]
reason = "sign of the squared distance, and the result field that the interface defines as zero"

[[allow]]
what   = "unread_input"
names  = ["fill_tlast"]
reason = "the fill stream accepts and ignores TLAST; every beat describes itself in TUSER"

# Clock-domain crossings
# The register ring reaches the core registers through a toggle handshake,
# each side holding its data until the other's synchronized toggle follows.
[[crossing]]
scheme = "synchroniser"
from   = ["access_ack_reg", "access_req_reg"]
reason = "toggles of the register access handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_state_reg", "ring_rst_state_reg"]
reason = "reset state of each domain, read by the other through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.stage_reg"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.u_sync.stage_reg"]
reason = "ring reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["access_rdata[*]_reg", "access_bad_addr_reg"]
to     = ["u_ring.entry_rdata[*]_reg", "u_ring.entry_bad_addr[*]_reg"]
reason = "response held by the core until the next access, taken by the ring after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["access_addr[*]_reg", "access_write_reg", "access_wdata[*]_reg"]
reason = "request held by the ring until acknowledged, used by the core after the synchronized request"
