# file dmsc_cfg_cdc.sv
# fails reg_release
s/dmsc_sync #(.WIDTH(3)) u_status_sync/dmsc_sync #(.WIDTH(3), .RESET_VALUE(3'b111)) u_status_sync/
