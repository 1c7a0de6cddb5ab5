// Slice of the history store: tags, sector banks and decoder for every fourth tile column.
module fhs_slice #(
  parameter LANES = 16
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                test_mode,
  input  wire [7:0]          scan_in,
  output wire [7:0]          scan_out,
  input  wire                bq_valid,
  input  wire                bq_slot,
  input  wire [9:0]          bq_tx,
  input  wire [9:0]          bq_ty,
  input  wire [2:0]          bq_row,
  input  wire                tw_valid,
  input  wire [23:0]         tw_addr,
  input  wire [255:0]        tw_data,
  output reg                 bt_valid,
  output reg                 bt_miss,
  output reg  [32*LANES-1:0] bt_data,
  output wire                st_ready
);

  localparam ROWS = LANES / 8;

  // Lane counts other than 8 and 16 stop elaboration. A pair of two-column
  // blocks needs 4,096 return bits a path, 8 cycles of the 512-bit return
  // whatever the lanes, and a 24-lane beat of three rows would need 768 bits.
  generate
    if (LANES != 8 && LANES != 16) begin : lanes_check
      fhs_slice_lanes_must_be_8_or_16_since_24_needs_768_return_bits_of_512 u_stop ();
    end
  endgenerate

  assign scan_out = 8'd0;

  wire test_enable;
  assign test_enable = scan_en | test_mode;

  // RESET
  reg reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTER
  reg         input_beat;
  reg         input_tag_write;
  reg         input_pair_write;
  reg         input_slot;
  reg [9:0]   input_tx;
  reg [9:0]   input_ty;
  reg [2:0]   input_row;
  reg [255:0] input_data;

  always @(posedge clk) begin
    if (!reset_n) begin
      input_beat <= 1'b0;
      input_tag_write <= 1'b0;
      input_pair_write <= 1'b0;
    end else begin
      input_beat <= bq_valid;
      input_tag_write <= tw_valid & tw_addr[23];
      input_pair_write <= tw_valid & ~tw_addr[23];
    end
  end

  // A tile write carries its tile or pair index in the beat's coordinate fields.
  // These registers load in every cycle and count only after a valid. A clock
  // gate here would take its enable from the ports too late for its setup, and
  // the top holds tw_addr and tw_data between commands anyway.
  always @(posedge clk) begin
    if (bq_valid) begin
      input_slot <= bq_slot;
      input_ty <= bq_ty;
      input_tx <= bq_tx;
    end else begin
      input_slot <= tw_addr[20];
      input_ty <= tw_addr[19:10];
      input_tx <= tw_addr[9:0];
    end
    input_row <= bq_row;
    input_data <= tw_data;
  end

  // TAG LOOKUP
  wire                sector_beat;
  wire [ROWS-1:0]     sector_hit;
  wire [3*ROWS-1:0]   sector_tile_row;
  wire [2*ROWS-1:0]   sector_count;
  wire [8*ROWS-1:0]   sector_pointer;
  wire [12*ROWS-1:0]  sector_widths;

  fhs_slice_tags #(
    .LANES (LANES)
  ) u_tags (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_enable     (test_enable),
    .beat            (input_beat),
    .tag_write       (input_tag_write),
    .slot            (input_slot),
    .tx              (input_tx[9:2]),
    .ty              (input_ty),
    .row             (input_row),
    .entry           (input_data[22:0]),
    .ready           (st_ready),
    .sector_beat     (sector_beat),
    .sector_hit      (sector_hit),
    .sector_tile_row (sector_tile_row),
    .sector_count    (sector_count),
    .sector_pointer  (sector_pointer),
    .sector_widths   (sector_widths)
  );

  // SECTOR BANKS
  wire                row_beat;
  wire                row_miss;
  wire [256*ROWS-1:0] row_data;
  wire [32*ROWS-1:0]  row_width_select;
  wire [9*ROWS-1:0]   row_green_offset;
  wire [17*ROWS-1:0]  row_blue_offset;
  wire [25*ROWS-1:0]  row_alpha_offset;

  fhs_slice_banks #(
    .LANES (LANES)
  ) u_banks (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .pair_write       (input_pair_write),
    .pair_number      (input_tx[8:0]),
    .pair_sectors     (input_data),
    .sector_beat      (sector_beat),
    .sector_hit       (sector_hit),
    .sector_tile_row  (sector_tile_row),
    .sector_count     (sector_count),
    .sector_pointer   (sector_pointer),
    .sector_widths    (sector_widths),
    .row_beat         (row_beat),
    .row_miss         (row_miss),
    .row_data         (row_data),
    .row_width_select (row_width_select),
    .row_green_offset (row_green_offset),
    .row_blue_offset  (row_blue_offset),
    .row_alpha_offset (row_alpha_offset)
  );

  // DECODE
  wire [32*LANES-1:0] pixels;

  genvar row;
  generate
    for (row = 0; row < ROWS; row = row + 1) begin : decode
      fhs_slice_decoder u_decoder (
        .row          (row_data[256*row +: 256]),
        .width_select (row_width_select[32*row +: 32]),
        .green_offset (row_green_offset[9*row +: 9]),
        .blue_offset  (row_blue_offset[17*row +: 17]),
        .alpha_offset (row_alpha_offset[25*row +: 25]),
        .pixels       (pixels[256*row +: 256])
      );
    end
  endgenerate

  // RETURN REGISTER
  wire return_clk;

  fhs_clock_gate u_gate_return (
    .clk         (clk),
    .enable      (row_beat),
    .test_enable (test_enable),
    .gated_clk   (return_clk)
  );

  always @(posedge return_clk) begin
    bt_data <= pixels;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      bt_valid <= 1'b0;
      bt_miss <= 1'b0;
    end else begin
      bt_valid <= row_beat;
      bt_miss <= row_miss;
    end
  end

endmodule
