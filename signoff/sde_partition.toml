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
scheme = "other"
from   = ["rst_core_n", "rst_evl_n", "rst_evr_n"]
modes  = ["shift"]
reason = "test_mode holds every reset synchronizer output inactive in shift"
