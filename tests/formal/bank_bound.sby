# =============================================================================
# bank_bound.sby : proof that a map bank drops no match under the grant
# =============================================================================

[tasks]
bound
deeper
unlimited

[options]
mode prove

[engines]
abc pdr

[script]
bound: read_slang sde_map_bank.sv sram_256x256_stub.sv bank_bound_check.sv --top bank_bound_check
deeper: read_slang sde_map_bank.sv sram_256x256_stub.sv bank_bound_check.sv --top bank_bound_check -G BANK_WAIT=3
unlimited: read_slang sde_map_bank.sv sram_256x256_stub.sv bank_bound_check.sv --top bank_bound_check -G GRANT_RULE=0
prep -top bank_bound_check

[files]
rtl/sde_map_bank.sv
tests/formal/sram_256x256_stub.sv
tests/formal/bank_bound_check.sv
