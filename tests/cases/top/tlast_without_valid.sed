# file dmsc_merge.sv
# fails starved_64x16
s/assign m_axis_tlast = m_axis_tvalid && entries\[read_pointer\].last;/assign m_axis_tlast = entries[read_pointer].last;/
