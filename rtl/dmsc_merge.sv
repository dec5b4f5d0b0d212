// Output word assembly and skid buffer ahead of the output stream.
module dmsc_merge
  import dmsc_pkg::*;
(
  input  logic clk,
  input  logic pipe_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  out_flags_t launch_flags,
  input  logic [3:0][63:0] px_data,             // partition q in px_data[q]
  output logic [255:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic m_axis_tuser,
  output logic m_axis_tlast,
  output logic room
);

  // The flags of a broadcast word enter with the word and leave beside its pixel on px_data
  localparam int FLAG_STAGES = dmsc_part_pkg::LATENCY + 1;

  typedef struct packed {
    logic [255:0] data;
    logic first;
    logic last;
  } beat_t;

  out_flags_t flags [FLAG_STAGES];
  logic [255:0] pixel;
  beat_t entries [SKID_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] count;
  logic write;
  logic read;
  logic next_write;
  logic [SKID_DEPTH-1:0] entry_clk;

  // OUTPUT FLAGS
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < FLAG_STAGES; k++) begin
        flags[k] <= '0;
      end
    end else begin
      flags[0] <= launch_flags;
      for (int k = 1; k < FLAG_STAGES; k++) begin
        flags[k] <= flags[k-1];
      end
    end
  end

  // OUTPUT WORD
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        pixel[16*(4*p+q) +: 16] = px_data[q][16*p +: 16];
      end
    end
  end

  // SKID DATA
  // Each entry has its own clock gate, enabled by a write to it, so its data registers need no hold path.
  assign write = advance && flags[FLAG_STAGES-1].valid;

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_entry
    beat_t data_q;

    dmsc_clock_gate u_data_gate (
      .clk(clk),
      .enable(write && write_pointer == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data_q <= '{data: pixel, first: flags[FLAG_STAGES-1].first, last: flags[FLAG_STAGES-1].last};
    end

    assign entries[entry] = data_q;
  end

  // SKID CONTROL
  assign read = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == 2'(SKID_DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (read) begin
        read_pointer <= read_pointer == 2'(SKID_DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + {1'b0, write} - {1'b0, read};
    end
  end

  assign m_axis_tvalid = count != 2'd0;
  assign m_axis_tdata = entries[read_pointer].data;
  // The flags are held low without a beat, since the entries themselves have no reset
  assign m_axis_tuser = m_axis_tvalid && entries[read_pointer].first;
  assign m_axis_tlast = m_axis_tvalid && entries[read_pointer].last;

  // ROOM FOR THE NEXT ADVANCE
  // Reads on this clock are not counted, so the skid never overflows whatever m_axis_tready does
  assign next_write = advance ? flags[FLAG_STAGES-2].valid : flags[FLAG_STAGES-1].valid;
  assign room = 3'(count) + 3'(write) + 3'(next_write) <= 3'(SKID_DEPTH);

endmodule
