# file dmsc_cfg_cdc.sv
# fails withdraw
s/assign start_clear = clear_request && core_seen && !clear_started && !clear_ack_seen;/assign start_clear = clear_request \&\& core_seen \&\& !clear_ack_seen;/
