# =============================================================================
# sde_top.toml : sign-off configuration of the top level
# =============================================================================
include = ["signoff/sde_top.limits.toml", "signoff/sde_top_bumps.toml"]
design  = "designs/sde_top.json"
patience = 4

[files]
synth = "build/sde_top/synth/synth.v"
def   = "build/sde_top/layout/final.def"
gds   = "build/sde_top/layout/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sde_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sde_top_shift.sdc"]

[[macro]]
name  = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "sde_partition"
lef  = "build/sde_partition/views/sde_partition.lef"
gds  = "build/sde_partition/layout/final.gds"
lib  = { slow = "build/sde_partition/views/sde_partition_ss.lib", typical = "build/sde_partition/views/sde_partition_tt.lib", fast = "build/sde_partition/views/sde_partition_ff.lib" }

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

# Test ports take 20% of the period of the clock that times them
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 20]
output_pct = [0, 20]

# In shift every data port is timed to scan_clk
[[timing.port]]
name       = ["evl_*", "evr_*", "ahb_*", "rst_fab_n", "map_*", "scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0, 20]
output_pct = [0, 20]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_evl_n", "rst_evr_n"]
to     = ["u_partition_*"]
modes  = ["func"]
reason = "each partition takes the raw resets and releases them through its own synchronizers, which the partition's own run checks"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_evl_n", "rst_evr_n"]
modes  = ["func"]
reason = "raw resets, asserted at any time and released through a synchronizer in each domain that they clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.snap_request", "u_config_sync.cfg_run", "u_config_sync.cfg_set", "u_config_sync.config_ack", "u_config_sync.config_request", "u_config_sync.control_request", "u_config_sync.control_seen", "u_core_counters.snap_done", "u_evl_counters.snap_done", "u_evr_counters.snap_done"]
reason = "request and acknowledge levels of the configuration and snapshot handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n_q"]
reason = "the bus reset, registered in clk_fab, reaches the other domains only through their reset synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.config_word", "u_config_sync.control_word"]
reason = "configuration words held still from the request until the synchronized acknowledge, and loaded only by it"

[[crossing]]
scheme = "other"
from   = ["u_core_counters.snapshot", "u_evl_counters.snapshot", "u_evr_counters.snapshot"]
reason = "counter snapshots are held still once taken, and a counter read while STATUS.SNAP_BUSY is 1 returns an undefined value (Piapiac-SDE interfaces and registers, section 6); SNAP_BUSY clears only after the synchronized acknowledge of every domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_evl_n", "rst_evr_n"]
modes  = ["shift"]
reason = "test_mode holds every reset synchronizer output inactive in shift"

# -----------------------------------------------------------------------------
# Scan and constant outputs
# -----------------------------------------------------------------------------

# Scan flops are swapped in after the floorplan and the top's own chains are
# stitched after global placement, so their ports are rewired in the layout
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the top's own chains are added in the layout, after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# No register has a field above bit 15, and htrans[1] alone tells an active
# transfer (NONSEQ, SEQ) from IDLE and BUSY
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data bits that no register field holds, and the transfer-type bit that only tells NONSEQ from SEQ"

# The subordinate answers every transfer with zero wait states and OKAY
[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "zero-wait subordinate that never signals an error, as the interface specifies"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "sde_map_stream"
text   = ["end else if (frames_since_aging != 8'd255) begin"]
reason = "saturates only after 255 frames without aging, about 0.85 ms of simulated time, beyond the bench budget"
