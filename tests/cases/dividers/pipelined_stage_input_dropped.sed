# file dmsc_part_div.sv
# count 1
# fails part top
/assign shifted\[stage\] = {stage_remainder\[stage-1\], 1'b0};/d
