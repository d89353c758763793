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
