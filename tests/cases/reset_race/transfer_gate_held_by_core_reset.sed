# file dmsc_cfg_cdc.sv
# fails core
s/\.enable(apply_grant),/.enable(apply_grant \&\& core_ready),/
