# file dmsc_cfg_cdc.sv
# fails reg
s/\.enable(apply_grant),/.enable(apply_grant || !reg_rst_n),/
