# file dmsc_cfg_cdc.sv
# fails grant
s/if ((transfer_armed \&\& core_seen) || start_replay) begin/if ((apply_grant \&\& core_seen) || start_replay) begin/
