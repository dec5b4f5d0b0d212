# The output skid counter of the merge loses its reset, so m_axis_tvalid stays unknown.
/^module dmsc_merge/,/^endmodule/{
  /\\count\[[01]\]_reg /,/RESET_B/s/\.RESET_B(rst_n)/.RESET_B(1'b1)/
}
