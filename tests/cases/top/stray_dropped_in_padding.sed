# file dmsc_seq.sv
# fails stray_padding
s/assign discard = !in_frame && !advance && count != 3'd0 && !head.first;/assign discard = (!in_frame || !input_row) \&\& count != 3'd0 \&\& !head.first;/
