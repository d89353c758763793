# =============================================================================
# sde_partition.toml : sign-off configuration of the partition
# =============================================================================
include = "signoff/sde_partition.limits.toml"
design  = "designs/sde_partition.json"
patience = 3

[files]
synth = "build/sde_partition/synth/synth.v"
def   = "build/sde_partition/layout/final.def"
gds   = "build/sde_partition/layout/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sde_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sde_partition_shift.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# The top's map macro, simulated in the bench around the partition
[[macro]]
name  = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

# The top takes 40% of the period outside the partition in func
[[timing.port]]
name       = ["cfg_*", "acc_*", "match_*", "stat_*", "evl_*", "evr_*", "scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Scan ports and everything else take 20% of scan_clk in shift
[[timing.port]]
name       = ["cfg_*", "acc_*", "match_*", "stat_*", "evl_*", "evr_*", "scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0, 20]
output_pct = [0, 20]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_evl_n", "rst_evr_n"]
modes  = ["func"]
reason = "raw resets, asserted at any time and released through a synchronizer in each domain that they clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_left_fifo.read_gray", "u_left_fifo.write_gray", "u_right_fifo.read_gray", "u_right_fifo.write_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing at a time, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_left_fifo.core_flag", "u_left_fifo.link_flag", "u_right_fifo.core_flag", "u_right_fifo.link_flag"]
reason = "each FIFO side tells the other that it is in reset through a level held until the other side answers"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_evl_n", "rst_evr_n"]
modes  = ["shift"]
reason = "test_mode holds every reset synchronizer output inactive in shift"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Scan flops are swapped in after the floorplan and stitched after global
# placement, so the chain ports are rewired in the layout alone
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout, after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
