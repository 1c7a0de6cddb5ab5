// Gather partition: vector stores, tile finder, beat sequencers, return buffers and aligners.
module fhs_gather #(
  parameter LANES = 16
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                test_mode,
  input  wire [7:0]          scan_in,
  output wire [7:0]          scan_out,

  input  wire                vec_valid,
  input  wire [63:0]         vec_data,
  output wire                vec_ready,

  output wire                rq0_valid,
  output wire [1:0]          rq0_slice,
  output wire                rq0_slot,
  output wire [9:0]          rq0_tx,
  output wire [9:0]          rq0_ty,
  output wire [2:0]          rq0_row,
  output wire [1:0]          rq0_pair,
  output wire                rq0_last,
  input  wire                rq0_credit,
  output wire                rq1_valid,
  output wire [1:0]          rq1_slice,
  output wire                rq1_slot,
  output wire [9:0]          rq1_tx,
  output wire [9:0]          rq1_ty,
  output wire [2:0]          rq1_row,
  output wire [1:0]          rq1_pair,
  output wire                rq1_last,
  input  wire                rq1_credit,

  input  wire                rt0_valid,
  input  wire [32*LANES-1:0] rt0_data,
  input  wire                rt1_valid,
  input  wire [32*LANES-1:0] rt1_data,

  output wire                px0_valid,
  output wire [511:0]        px0_data,
  input  wire                px0_credit,
  output wire                px1_valid,
  output wire [511:0]        px1_data,
  input  wire                px1_credit,

  input  wire                cfg_older_slot,
  input  wire [9:0]          cfg_width,
  input  wire [9:0]          cfg_height,
  output wire [1:0]          st_clamp,
  input  wire [1:0]          spare_in,
  output wire [1:0]          spare_out
);

  // Any other lane count stops elaboration here.
  generate
    if (LANES != 8 && LANES != 16) begin : lanes_check
      fhs_gather_lanes_must_be_8_or_16 u_stop ();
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

  // CONFIGURATION
  reg        older_slot;
  reg [9:0]  width;
  reg [9:0]  height;
  reg [12:0] x_limit;
  reg [12:0] y_limit;

  always @(posedge clk) begin
    older_slot <= cfg_older_slot;
    width <= cfg_width;
    height <= cfg_height;
    x_limit <= {width - 10'd1, 3'd0};
    y_limit <= {height - 10'd1, 3'd0};
  end

  // VECTORS
  wire        pair_valid;
  wire [12:0] pair_x0;
  wire [12:0] pair_y0;
  wire [12:0] pair_x1;
  wire [12:0] pair_y1;
  wire        pair_older;

  fhs_gather_vectors u_vectors (
    .clk         (clk),
    .rst_n       (reset_n),
    .vec_valid   (vec_valid),
    .vec_data    (vec_data),
    .x_limit     (x_limit),
    .y_limit     (y_limit),
    .older_slot  (older_slot),
    .pair_valid  (pair_valid),
    .pair_x0     (pair_x0),
    .pair_y0     (pair_y0),
    .pair_x1     (pair_x1),
    .pair_y1     (pair_y1),
    .pair_older  (pair_older),
    .st_clamp    (st_clamp),
    .spare_in    (spare_in),
    .spare_out   (spare_out)
  );

  // PACING
  wire       stall0;
  wire       stall1;
  wire [3:0] waiting0;
  wire [3:0] waiting1;

  fhs_gather_pacer #(
    .LANES (LANES)
  ) u_pacer (
    .clk          (clk),
    .rst_n        (reset_n),
    .vec_valid    (vec_valid),
    .vec_backward (vec_data[63]),
    .stall        (stall0 | stall1),
    .waiting0     (waiting0),
    .waiting1     (waiting1),
    .vec_ready    (vec_ready)
  );

  // PAIRS
  wire        idle0;
  wire        idle1;
  wire        start;
  wire        start_held;
  wire [52:0] held;
  wire [1:0]  start_number;

  fhs_gather_pairs u_pairs (
    .clk          (clk),
    .rst_n        (reset_n),
    .pair_valid   (pair_valid),
    .pair_data    ({pair_older, pair_x0, pair_y0, pair_x1, pair_y1}),
    .engine_idle  (idle0 & idle1),
    .start        (start),
    .waiting      (start_held),
    .held         (held),
    .start_number (start_number)
  );

  // PATH 0, OLDER SLOT
  wire       entry_free0;
  wire       reserve0;
  wire [2:0] reserve_shift0;

  fhs_gather_path #(
    .LANES (LANES)
  ) u_path0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (start),
    .start_held    (start_held),
    .new_x         (pair_x0),
    .new_y         (pair_y0),
    .new_slot      (pair_older),
    .held_x        (held[51:39]),
    .held_y        (held[38:26]),
    .held_slot     (held[52]),
    .start_number  (start_number),
    .entry_free    (entry_free0),
    .rq_credit     (rq0_credit),
    .rq_valid      (rq0_valid),
    .rq_slice      (rq0_slice),
    .rq_slot       (rq0_slot),
    .rq_tx         (rq0_tx),
    .rq_ty         (rq0_ty),
    .rq_row        (rq0_row),
    .rq_pair       (rq0_pair),
    .rq_last       (rq0_last),
    .idle          (idle0),
    .stall         (stall0),
    .reserve       (reserve0),
    .reserve_shift (reserve_shift0)
  );

  fhs_gather_return #(
    .LANES (LANES)
  ) u_return0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_enable   (test_enable),
    .reserve       (reserve0),
    .reserve_shift (reserve_shift0),
    .entry_free    (entry_free0),
    .rt_valid      (rt0_valid),
    .rt_data       (rt0_data),
    .px_credit     (px0_credit),
    .px_valid      (px0_valid),
    .px_data       (px0_data),
    .waiting       (waiting0)
  );

  // PATH 1, NEWER SLOT
  wire       entry_free1;
  wire       reserve1;
  wire [2:0] reserve_shift1;

  fhs_gather_path #(
    .LANES (LANES)
  ) u_path1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (start),
    .start_held    (start_held),
    .new_x         (pair_x1),
    .new_y         (pair_y1),
    .new_slot      (~pair_older),
    .held_x        (held[25:13]),
    .held_y        (held[12:0]),
    .held_slot     (~held[52]),
    .start_number  (start_number),
    .entry_free    (entry_free1),
    .rq_credit     (rq1_credit),
    .rq_valid      (rq1_valid),
    .rq_slice      (rq1_slice),
    .rq_slot       (rq1_slot),
    .rq_tx         (rq1_tx),
    .rq_ty         (rq1_ty),
    .rq_row        (rq1_row),
    .rq_pair       (rq1_pair),
    .rq_last       (rq1_last),
    .idle          (idle1),
    .stall         (stall1),
    .reserve       (reserve1),
    .reserve_shift (reserve_shift1)
  );

  fhs_gather_return #(
    .LANES (LANES)
  ) u_return1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_enable   (test_enable),
    .reserve       (reserve1),
    .reserve_shift (reserve_shift1),
    .entry_free    (entry_free1),
    .rt_valid      (rt1_valid),
    .rt_data       (rt1_data),
    .px_credit     (px1_credit),
    .px_valid      (px1_valid),
    .px_data       (px1_data),
    .waiting       (waiting1)
  );

endmodule
