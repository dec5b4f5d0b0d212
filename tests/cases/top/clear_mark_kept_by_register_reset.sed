# file dmsc_cfg_cdc.sv
# fails withdraw
s/^    end else if (clear_done || !reg_running || !core_seen) begin$/    end else if (clear_done || !core_seen) begin/
