# file dmsc_merge.sv
# fails starved_64x16
s/assign m_axis_tuser = m_axis_tvalid && entries\[read_pointer\].first;/assign m_axis_tuser = entries[read_pointer].first;/
