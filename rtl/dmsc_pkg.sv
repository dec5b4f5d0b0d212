// Constants, register map and shared types of the top level.
package dmsc_pkg;

  // FRAME
  localparam int G = 64;                        // line gap in advances
  localparam int PAD_ROWS = 10;
  localparam int MAX_TILES = 512;
  localparam int MIN_WIDTH_TILES = 4;
  localparam int MIN_HEIGHT_TILES = 2;

  // PIPELINE
  localparam int FIFO_DEPTH = 4;
  localparam int SKID_DEPTH = 3;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_FRAME_SIZE = 8'h08;
  localparam logic [7:0] ADDR_LAMBDA = 8'h0C;
  localparam logic [7:0] ADDR_APPLY = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h14;
  localparam logic [7:0] ADDR_GAIN = 8'h40;     // GAIN[b] at 0x40 + 4b

  localparam logic [31:0] ID_VALUE = 32'h444D_5343;

  // STATUS BITS
  localparam int SOF_EARLY = 0;
  localparam int EOL_ERR = 1;
  localparam int DROPPED = 2;

  // DEFAULTS
  localparam logic [15:0] DEFAULT_GAIN = 16'h1000;
  localparam logic [31:0] DEFAULT_LAMBDA = 32'h0001_0000;
  localparam logic [9:0] DEFAULT_WIDTH_TILES = 10'd512;    // 2048 pixels
  localparam logic [9:0] DEFAULT_HEIGHT_TILES = 10'd272;   // 1088 pixels

  typedef struct packed {
    logic [15:0][15:0] gain;                    // gain[b], unsigned Q4.12
    logic [31:0] lambda;
    logic [9:0] width_tiles;                    // C
    logic [9:0] height_tiles;                   // T
    logic enable;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    gain: {16{DEFAULT_GAIN}},
    lambda: DEFAULT_LAMBDA,
    width_tiles: DEFAULT_WIDTH_TILES,
    height_tiles: DEFAULT_HEIGHT_TILES,
    enable: 1'b1
  };

  // Stage k of the pipeline holds the position whose sample left the FIFO k advances earlier.
  // Each stage carries that position with the frame constants and the flags derived once in the
  // sequencer.
  typedef struct packed {
    logic [11:0] col;                           // x
    logic [11:0] row;                           // input row y
    logic [8:0] last_tile_col;                  // C - 1
    logic [8:0] last_tile_row;                  // T - 1
    logic [3:0] guide_slot;                     // broadcast row r = y - 2, modulo 12
    logic live_col;                             // x < W
    logic input_row;                            // y < H
    logic ring_row;                             // y < H + 2
    logic kernel_row;                           // 0 <= r < H
    logic out_row;                              // 0 <= r - 8 < H
    logic top_row0;                             // r = 0
    logic top_row1;                             // r = 1
    logic first_col;                            // x = 0
    logic second_col;                           // x = 1
    logic last_col;                             // x = W - 1
    logic out_first_row;                        // r - 8 = 0
  } position_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } out_flags_t;

endpackage
