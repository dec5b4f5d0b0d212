# file dmsc_cfg_cdc.sv
# fails status_delay
/STATUS, REGISTER SIDE/a\  logic [2:0] status_late;\n  always_ff @(posedge reg_clk) status_late <= status;
s/\.d(status),/.d(status_late),/
