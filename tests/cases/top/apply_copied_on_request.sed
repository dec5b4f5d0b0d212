# file dmsc_cfg_cdc.sv
# fails withdraw
s/\.enable(apply_grant),/.enable(apply_request),/
