// Sector banks of the slice: sector-pair writes, bank reads of a beat and the placement of its rows.
module fhs_slice_banks #(
  parameter LANES = 16
) (
  input  wire                  clk,
  input  wire                  reset_n,
  input  wire                  test_enable,
  input  wire                  pair_write,
  input  wire [8:0]            pair_number,
  input  wire [255:0]          pair_sectors,
  input  wire                  sector_beat,
  input  wire [LANES/8-1:0]    sector_hit,
  input  wire [3*LANES/8-1:0]  sector_tile_row,
  input  wire [2*LANES/8-1:0]  sector_count,
  input  wire [8*LANES/8-1:0]  sector_pointer,
  input  wire [12*LANES/8-1:0] sector_widths,
  output reg                   row_beat,
  output reg                   row_miss,
  output reg  [256*LANES/8-1:0] row_data,
  output reg  [32*LANES/8-1:0] row_width_select,
  output reg  [9*LANES/8-1:0]  row_green_offset,
  output reg  [17*LANES/8-1:0] row_blue_offset,
  output reg  [25*LANES/8-1:0] row_alpha_offset
);

  localparam ROWS = LANES / 8;

  // PAIR WRITE PIPELINE
  // A sector pair reaches the banks two cycles after the tag stage, in step
  // with beats, so that writes and beats act in the order the slice took them.
  reg         delay_valid;
  reg [8:0]   delay_number;
  reg [255:0] delay_sectors;
  reg         pair_valid;
  reg [8:0]   pair_index;
  reg [255:0] pair_data;

  always @(posedge clk) begin
    if (!reset_n) begin
      delay_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      delay_valid <= pair_write;
      pair_valid <= delay_valid;
    end
  end

  wire delay_clk;
  wire pair_clk;

  fhs_clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (pair_write),
    .test_enable (test_enable),
    .gated_clk   (delay_clk)
  );

  always @(posedge delay_clk) begin
    delay_number <= pair_number;
    delay_sectors <= pair_sectors;
  end

  fhs_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (delay_valid),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always @(posedge pair_clk) begin
    pair_index <= delay_number;
    pair_data <= delay_sectors;
  end

  // SECTORS OF EACH ROW
  // A row of a tile of n + 1 groups of four sectors is n + 1 units of 64
  // bits long and starts at unit (n + 1) * r of the tile. It lies in the
  // sector of its first unit and, at 12 and 16 sectors, in the next one.
  wire [5*ROWS-1:0] row_unit;
  wire [4*ROWS-1:0] row_owned;
  wire [8*ROWS-1:0] row_first_word;
  wire [8*ROWS-1:0] row_second_word;

  genvar row;
  genvar bank;
  generate
    for (row = 0; row < ROWS; row = row + 1) begin : rows
      wire [2:0] tile_row;
      wire [1:0] count;
      wire [7:0] pointer;
      wire [4:0] unit;
      wire [3:0] first_sector;
      wire [3:0] second_sector;
      wire       two_sectors;

      assign tile_row = sector_tile_row[3*row +: 3];
      assign count = sector_count[2*row +: 2];
      assign pointer = sector_pointer[8*row +: 8];
      assign unit = (count == 2'd0) ? {2'b00, tile_row}
                  : (count == 2'd1) ? {1'b0, tile_row, 1'b0}
                  : (count == 2'd2) ? {1'b0, tile_row, 1'b0} + {2'b00, tile_row}
                  : {tile_row, 2'b00};
      assign first_sector = unit[4:1];
      assign second_sector = first_sector + 4'd1;
      assign two_sectors = count[1];
      assign row_unit[5*row +: 5] = unit;
      assign row_first_word[8*row +: 8] = pointer + {6'd0, first_sector[3:2]};
      assign row_second_word[8*row +: 8] = pointer + {6'd0, second_sector[3:2]};

      for (bank = 0; bank < 4; bank = bank + 1) begin : owned
        localparam [1:0] BANK = bank;

        assign row_owned[4*row + bank] = sector_hit[row]
          & ((first_sector[1:0] == BANK) | (two_sectors & (second_sector[1:0] == BANK)));
      end
    end
  endgenerate

  // BANK ACCESS
  // The rows of one beat never own the same bank, so their words merge by OR.
  wire [3:0] pair_enable;

  assign pair_enable[0] = pair_valid & !pair_index[0];
  assign pair_enable[1] = pair_valid & !pair_index[0];
  assign pair_enable[2] = pair_valid & pair_index[0];
  assign pair_enable[3] = pair_valid & pair_index[0];

  reg [3:0]  bank_enable;
  reg [31:0] bank_address;
  reg [7:0]  beat_word;

  integer bank_index;
  integer row_index;

  always @(*) begin
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
      bank_enable[bank_index] = pair_enable[bank_index];
      beat_word = 8'd0;
      for (row_index = 0; row_index < ROWS; row_index = row_index + 1) begin
        bank_enable[bank_index] = bank_enable[bank_index] | (sector_beat & row_owned[4*row_index + bank_index]);
        if (row_unit[5*row_index + 1 +: 2] == bank_index[1:0])
          beat_word = beat_word | ({8{row_owned[4*row_index + bank_index]}} & row_first_word[8*row_index +: 8]);
        else
          beat_word = beat_word | ({8{row_owned[4*row_index + bank_index]}} & row_second_word[8*row_index +: 8]);
      end
      bank_address[8*bank_index +: 8] = pair_valid ? pair_index[8:1] : beat_word;
    end
  end

  wire [511:0] bank_data;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : macros
      fhs_sram_256x128 u_bank (
        .clk        (clk),
        .enable     (bank_enable[bank]),
        .write      (pair_valid),
        .address    (bank_address[8*bank +: 8]),
        .write_data (pair_data[128*(bank % 2) +: 128]),
        .read_data  (bank_data[128*bank +: 128])
      );
    end
  endgenerate

  // SELECT REGISTER
  // Unit k of a row is unit (first unit + k) mod 8 of the four bank words.
  // Units past the row's length and the units of a missed row select none.
  // The width codes turn into one-hot selects of the decoder while the banks
  // are read.
  reg                 select_beat;
  reg [ROWS-1:0]      select_hit;
  reg [32*ROWS-1:0]   select_unit;        // row, unit of the row, unit of the banks
  reg [32*ROWS-1:0]   select_width;       // row, channel, code
  reg [9*ROWS-1:0]    select_green;
  reg [17*ROWS-1:0]   select_blue;
  reg [25*ROWS-1:0]   select_alpha;

  always @(posedge clk) begin
    if (!reset_n) begin
      select_beat <= 1'b0;
    end else begin
      select_beat <= sector_beat;
    end
  end

  wire select_clk;

  fhs_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (sector_beat),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  wire [32*ROWS-1:0] unit_select;
  wire [32*ROWS-1:0] width_select;
  wire [9*ROWS-1:0]  green_offset;
  wire [17*ROWS-1:0] blue_offset;
  wire [25*ROWS-1:0] alpha_offset;

  genvar part;
  genvar code;
  generate
    for (row = 0; row < ROWS; row = row + 1) begin : selects
      wire [1:0] count;
      wire [4:0] unit;
      wire [4:0] width [0:3];
      wire [4:0] green_start;
      wire [4:0] blue_start;
      wire [4:0] alpha_start;

      assign count = sector_count[2*row +: 2];
      assign unit = row_unit[5*row +: 5];

      for (part = 0; part < 4; part = part + 1) begin : units
        wire [2:0] bank_unit;

        assign bank_unit = unit[2:0] + part;

        for (bank = 0; bank < 8; bank = bank + 1) begin : bank_units
          assign unit_select[32*row + 8*part + bank] = sector_hit[row] & (part <= count) & (bank_unit == bank);
        end
      end

      for (part = 0; part < 4; part = part + 1) begin : channels
        wire [2:0] width_code;

        assign width_code = sector_widths[12*row + 3*part +: 3];
        assign width[part] = (width_code == 3'd7) ? 5'd8 : {2'b00, width_code};

        for (code = 0; code < 8; code = code + 1) begin : codes
          assign width_select[32*row + 8*part + code] = (width_code == code);
        end
      end

      assign green_start = width[0];
      assign blue_start = width[0] + width[1];
      assign alpha_start = width[0] + width[1] + width[2];

      for (code = 0; code < 25; code = code + 1) begin : offsets
        if (code < 9) begin : green
          assign green_offset[9*row + code] = (green_start == code);
        end
        if (code < 17) begin : blue
          assign blue_offset[17*row + code] = (blue_start == code);
        end
        assign alpha_offset[25*row + code] = (alpha_start == code);
      end
    end
  endgenerate

  always @(posedge select_clk) begin
    select_hit <= sector_hit;
    select_unit <= unit_select;
    select_width <= width_select;
    select_green <= green_offset;
    select_blue <= blue_offset;
    select_alpha <= alpha_offset;
  end

  // ROW PLACEMENT
  wire [256*ROWS-1:0] placed_rows;

  generate
    for (row = 0; row < ROWS; row = row + 1) begin : placement
      for (part = 0; part < 4; part = part + 1) begin : units
        wire [63:0] terms [0:7];

        for (bank = 0; bank < 8; bank = bank + 1) begin : bank_units
          assign terms[bank] = bank_data[64*bank +: 64] & {64{select_unit[32*row + 8*part + bank]}};
        end

        assign placed_rows[256*row + 64*part +: 64] = terms[0] | terms[1] | terms[2] | terms[3]
                                                    | terms[4] | terms[5] | terms[6] | terms[7];
      end
    end
  endgenerate

  // ROW REGISTER
  always @(posedge clk) begin
    if (!reset_n) begin
      row_beat <= 1'b0;
      row_miss <= 1'b0;
    end else begin
      row_beat <= select_beat;
      row_miss <= select_beat & !(&select_hit);
    end
  end

  wire row_clk;

  fhs_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (select_beat),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always @(posedge row_clk) begin
    row_data <= placed_rows;
    row_width_select <= select_width;
    row_green_offset <= select_green;
    row_blue_offset <= select_blue;
    row_alpha_offset <= select_alpha;
  end

endmodule
