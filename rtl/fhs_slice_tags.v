// Tag arrays of the slice with their clear after reset and the lookup of a beat's tiles.
module fhs_slice_tags #(
  parameter LANES = 16
) (
  input  wire                  clk,
  input  wire                  reset_n,
  input  wire                  test_enable,
  input  wire                  beat,
  input  wire                  tag_write,
  input  wire                  slot,
  input  wire [9:2]            tx,               // tx[1:0] selects the slice
  input  wire [9:0]            ty,
  input  wire [2:0]            row,
  input  wire [22:0]           entry,            // widths, pointer, count, present
  output reg                   ready,
  output reg                   sector_beat,
  output reg  [LANES/8-1:0]    sector_hit,
  output reg  [3*LANES/8-1:0]  sector_tile_row,
  output reg  [2*LANES/8-1:0]  sector_count,
  output reg  [8*LANES/8-1:0]  sector_pointer,
  output reg  [12*LANES/8-1:0] sector_widths
);

  localparam ROWS = LANES / 8;

  // CLEAR AFTER RESET
  reg [7:0] clear_address;

  always @(posedge clk) begin
    if (!reset_n) begin
      clear_address <= 8'd0;
      ready <= 1'b0;
    end else if (!ready) begin
      clear_address <= clear_address + 8'd1;
      ready <= &clear_address;
    end
  end

  // TAG ACCESS
  // Array 1 holds the odd tile row of ty and ty + 1, array 0 the even one.
  wire       crossing;
  wire [2:0] even_group;

  generate
    if (ROWS == 2) begin : two_rows
      assign crossing = (row == 3'd7);
      assign even_group = ty[3:1] + {2'b00, ty[0]};
    end else begin : one_row
      assign crossing = 1'b0;
      assign even_group = ty[3:1];
    end
  endgenerate

  // FIT RULE
  // A tile whose rows overrun their stride is written absent.
  wire [4:0] width [0:3];
  wire [5:0] width_sum;
  reg  [5:0] width_limit;
  wire       fits;

  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : widths
      assign width[channel] = (entry[11 + 3 * channel +: 3] == 3'd7) ? 5'd8 : {2'b00, entry[11 + 3 * channel +: 3]};
    end
  endgenerate

  assign width_sum = width[0] + width[1] + width[2] + width[3];

  always @(*) begin
    case (entry[2:1])
      2'd0: width_limit = 6'd4;
      2'd1: width_limit = 6'd13;
      2'd2: width_limit = 6'd22;
      default: width_limit = 6'd32;
    endcase
  end

  assign fits = (width_sum <= width_limit);

  wire [1:0] array_enable;
  wire       array_write;
  wire [7:0] even_address;
  wire [7:0] odd_address;
  wire [33:0] write_entry;

  assign array_enable[0] = !ready | (beat & (!ty[0] | crossing)) | (tag_write & !ty[0]);
  assign array_enable[1] = !ready | (beat & (ty[0] | crossing)) | (tag_write & ty[0]);
  assign array_write = !ready | tag_write;
  assign even_address = ready ? {slot, even_group, tx[5:2]} : clear_address;
  assign odd_address = ready ? {slot, ty[3:1], tx[5:2]} : clear_address;
  assign write_entry = {1'b0, ty[9:4], tx[9:6], entry[22:1], entry[0] & fits & ready};

  wire [33:0] even_entry;
  wire [33:0] odd_entry;

  fhs_sram_256x34 u_array0 (
    .clk        (clk),
    .enable     (array_enable[0]),
    .write      (array_write),
    .address    (even_address),
    .write_data (write_entry),
    .read_data  (even_entry)
  );

  fhs_sram_256x34 u_array1 (
    .clk        (clk),
    .enable     (array_enable[1]),
    .write      (array_write),
    .address    (odd_address),
    .write_data (write_entry),
    .read_data  (odd_entry)
  );

  // COMPARE REGISTER
  reg       compare_beat;
  reg [3:0] compare_tx_high;
  reg [5:0] compare_ty_high;
  reg       compare_ty_odd;
  reg [2:0] compare_row;

  always @(posedge clk) begin
    if (!reset_n) begin
      compare_beat <= 1'b0;
    end else begin
      compare_beat <= beat;
    end
  end

  wire compare_clk;

  fhs_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (beat),
    .test_enable (test_enable),
    .gated_clk   (compare_clk)
  );

  always @(posedge compare_clk) begin
    compare_tx_high <= tx[9:6];
    compare_ty_high <= ty[9:4];
    compare_ty_odd <= ty[0];
    compare_row <= row;
  end

  // COMPARE
  // entry: ty high 32:27, tx high 26:23, widths 22:11, pointer 10:3, count 2:1, present 0
  wire [32:0] first_entry;
  wire        first_hit;

  assign first_entry = compare_ty_odd ? odd_entry[32:0] : even_entry[32:0];
  assign first_hit = first_entry[0] & (first_entry[26:23] == compare_tx_high) & (first_entry[32:27] == compare_ty_high);

  wire [ROWS-1:0]    row_hit;
  wire [3*ROWS-1:0]  row_tile_row;
  wire [22*ROWS-1:0] row_fields;   // widths, pointer, count

  assign row_hit[0] = first_hit;
  assign row_tile_row[2:0] = compare_row;
  assign row_fields[21:0] = first_entry[22:1];

  generate
    if (ROWS == 2) begin : below
      // The tile below starts a new group of 16 tile rows after ty[3:0] = 15.
      reg compare_carry;

      always @(posedge compare_clk) begin
        compare_carry <= &ty[3:0];
      end

      wire [32:0] below_entry;
      wire [5:0]  below_ty_high;
      wire        below_hit;
      wire        compare_crossing;

      assign below_entry = compare_ty_odd ? even_entry[32:0] : odd_entry[32:0];
      assign below_ty_high = compare_ty_high + {5'd0, compare_carry};
      assign below_hit = below_entry[0] & (below_entry[26:23] == compare_tx_high) & (below_entry[32:27] == below_ty_high);
      assign compare_crossing = (compare_row == 3'd7);

      assign row_hit[1] = compare_crossing ? below_hit : first_hit;
      assign row_tile_row[5:3] = compare_row + 3'd1;
      assign row_fields[43:22] = compare_crossing ? below_entry[22:1] : first_entry[22:1];
    end
  endgenerate

  // SECTOR REGISTER
  always @(posedge clk) begin
    if (!reset_n) begin
      sector_beat <= 1'b0;
    end else begin
      sector_beat <= compare_beat;
    end
  end

  wire sector_clk;

  fhs_clock_gate u_gate_sector (
    .clk         (clk),
    .enable      (compare_beat),
    .test_enable (test_enable),
    .gated_clk   (sector_clk)
  );

  integer row_index;

  always @(posedge sector_clk) begin
    sector_hit <= row_hit;
    sector_tile_row <= row_tile_row;
    for (row_index = 0; row_index < ROWS; row_index = row_index + 1) begin
      sector_count[2*row_index +: 2] <= row_fields[22*row_index +: 2];
      sector_pointer[8*row_index +: 8] <= row_fields[22*row_index + 2 +: 8];
      sector_widths[12*row_index +: 12] <= row_fields[22*row_index + 10 +: 12];
    end
  end

endmodule
