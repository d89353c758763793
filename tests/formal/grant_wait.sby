# =============================================================================
# grant_wait.sby : proof of the acceptance grant's wait bound
# =============================================================================

[tasks]
bound
tighter

[options]
mode prove

[engines]
abc pdr

[script]
bound: read_slang sde_accept_grant.sv grant_wait_check.sv --top grant_wait_check
tighter: read_slang sde_accept_grant.sv grant_wait_check.sv --top grant_wait_check -G BOUND=9
prep -top grant_wait_check

[files]
rtl/sde_accept_grant.sv
tests/formal/grant_wait_check.sv
