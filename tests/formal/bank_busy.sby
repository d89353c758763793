# =============================================================================
# bank_busy.sby : proof that two partitions keep a shared bank busy
# =============================================================================

[tasks]
pair_01
pair_02
pair_03
pair_10
pair_12
pair_13
pair_20
pair_21
pair_23
pair_30
pair_31
pair_32
shallow

[options]
mode prove

[engines]
abc pdr

[script]
pair_01: read_slang sde_accept_grant.sv sde_event_arbiter.sv clock_gate_stub.sv bank_busy_check.sv --top bank_busy_check -G FIRST=0 -G SECOND=1 -G BANK=7
pair_02: read_slang sde_accept_grant.sv sde_event_arbiter.sv clock_gate_stub.sv bank_busy_check.sv --top bank_busy_check -G FIRST=0 -G SECOND=2 -G BANK=4
pair_03: read_slang sde_accept_grant.sv sde_event_arbiter.sv clock_gate_stub.sv bank_busy_check.sv --top bank_busy_check -G FIRST=0 -G SECOND=3 -G BANK=1
pair_10: read_slang sde_accept_grant.sv sde_event_arbiter.sv clock_gate_stub.sv bank_busy_check.sv --top bank_busy_check -G FIRST=1 -G SECOND=0 -G BANK=3
pair_12: read_slang sde_accept_grant.sv sde_event_arbiter.sv clock_gate_stub.sv bank_busy_check.sv --top bank_busy_check -G FIRST=1 -G SECOND=2 -G BANK=7
pair_13: read_slang sde_accept_grant.sv sde_event_arbiter.sv clock_gate_stub.sv bank_busy_check.sv --top bank_busy_check -G FIRST=1 -G SECOND=3 -G BANK=4
pair_20: read_slang sde_accept_grant.sv sde_event_arbiter.sv clock_gate_stub.sv bank_busy_check.sv --top bank_busy_check -G FIRST=2 -G SECOND=0 -G BANK=6
pair_21: read_slang sde_accept_grant.sv sde_event_arbiter.sv clock_gate_stub.sv bank_busy_check.sv --top bank_busy_check -G FIRST=2 -G SECOND=1 -G BANK=3
pair_23: read_slang sde_accept_grant.sv sde_event_arbiter.sv clock_gate_stub.sv bank_busy_check.sv --top bank_busy_check -G FIRST=2 -G SECOND=3 -G BANK=7
pair_30: read_slang sde_accept_grant.sv sde_event_arbiter.sv clock_gate_stub.sv bank_busy_check.sv --top bank_busy_check -G FIRST=3 -G SECOND=0 -G BANK=9
pair_31: read_slang sde_accept_grant.sv sde_event_arbiter.sv clock_gate_stub.sv bank_busy_check.sv --top bank_busy_check -G FIRST=3 -G SECOND=1 -G BANK=6
pair_32: read_slang sde_accept_grant.sv sde_event_arbiter.sv clock_gate_stub.sv bank_busy_check.sv --top bank_busy_check -G FIRST=3 -G SECOND=2 -G BANK=3
shallow: read_slang sde_accept_grant.sv sde_event_arbiter.sv clock_gate_stub.sv bank_busy_check.sv --top bank_busy_check -G FIRST=0 -G SECOND=1 -G BANK=0 -G BANK_WAIT=1
prep -top bank_busy_check

[files]
rtl/sde_accept_grant.sv
rtl/sde_event_arbiter.sv
tests/formal/clock_gate_stub.sv
tests/formal/bank_busy_check.sv
