# file dmsc_cfg_cdc.sv
# fails reg_release
s/dmsc_sync #(.RESET_VALUE(1'b1)) u_clear_ack_sync/dmsc_sync #(.RESET_VALUE(1'b0)) u_clear_ack_sync/
