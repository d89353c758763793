# =============================================================================
# sde_top.toml : sign-off configuration of the top level
# =============================================================================
include = "signoff/sde_top.limits.toml"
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
