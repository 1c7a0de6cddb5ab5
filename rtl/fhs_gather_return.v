// Return buffer, aligner and pixel output of one reference path.
module fhs_gather_return #(
  parameter LANES = 16
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                test_enable,

  input  wire                reserve,
  input  wire [2:0]          reserve_shift,
  output wire                entry_free,

  input  wire                rt_valid,
  input  wire [32*LANES-1:0] rt_data,

  input  wire                px_credit,
  output reg                 px_valid,
  output wire [511:0]        px_data,

  output wire [3:0]          waiting        // beats here and in the pixel queue
);

  localparam BEAT = 32 * LANES;
  localparam ROWS = LANES / 8;
  localparam GROUP = 32 * ROWS;     // one pixel column of an entry

  // An entry holds one output beat. It is taken when the sequencer issues
  // the first beat of a row group and given back when the output beat
  // leaves, 12 or 13 cycles later with the pixel port ready. vec_ready lets
  // pairs start no closer than the pacing backlog allows, which keeps at
  // most 10 entries taken at either lane count while the pixel port is ready
  // (9 in a sustained workload), so 11 leave one spare. A stalled port lets
  // the sequencer take all 11, and the pacer then counts them as waiting.
  localparam [3:0] DEPTH = 4'd11;

  // RESERVATION
  reg  [3:0]       reserved;
  reg  [DEPTH-1:0] reserve_slot;   // one-hot, as are the return and head slots

  assign entry_free = (reserved != DEPTH);

  // RETURN SIDE
  reg  [DEPTH-1:0] return_slot;    // entry of the next returning beat
  reg              return_right;   // its left half is already in
  reg  [2:0]       return_shift;   // shift of that entry
  wire             return_left;
  wire             completes;
  wire [DEPTH-1:0] return_following;

  assign return_left = (return_shift != 3'd0) & ~return_right;
  assign completes = rt_valid & ~return_left;
  assign return_following = {return_slot[DEPTH-2:0], return_slot[DEPTH-1]};

  // A left beat fills output pixels 0 to 7 - shift and the right beat the
  // rest; a block on one column fills all eight from its only beat.
  wire [7:0] left_mask;
  wire [7:0] right_mask;
  wire [7:0] write_mask;

  genvar column;
  generate
    for (column = 0; column < 8; column = column + 1) begin : g_mask
      assign left_mask[column] = ({1'b0, return_shift} + column) < 8;
      assign right_mask[column] = (return_shift == 3'd0) | (({1'b0, return_shift} + column) >= 8);
    end
  endgenerate

  assign write_mask = return_left ? left_mask : right_mask;

  // ALIGNER

  // Output pixel i of each row is source pixel (i + shift) mod 8 of the
  // beat, which lands in the same place for the left and the right beat.
  wire [BEAT-1:0] rotated;

  genvar row;
  genvar amount;
  generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_row
      for (column = 0; column < 8; column = column + 1) begin : g_column
        wire [255:0] choices;

        for (amount = 0; amount < 8; amount = amount + 1) begin : g_amount
          assign choices[32*amount+31:32*amount] = rt_data[32*(8*row+(column+amount)%8)+31:32*(8*row+(column+amount)%8)];
        end

        assign rotated[32*(8*row+column)+31:32*(8*row+column)] = choices[32*return_shift+:32];
      end
    end
  endgenerate

  // BUFFER ENTRIES

  // The columns that the next return fills are loaded in every cycle, not
  // only with rt_valid, so that the clock gates take their enables from
  // registers alone. Until that beat comes they hold nothing, and a complete
  // entry is never loaded, also when all of them are complete.
  reg  [DEPTH-1:0] head_slot;
  reg  [DEPTH-1:0] complete;
  wire [DEPTH-1:0] writable;
  wire [BEAT-1:0]  head_data;
  wire [2:0]       shift_now;
  wire [2:0]       shift_following;
  wire [BEAT-1:0]  head_terms [0:DEPTH];
  wire [2:0]       now_terms [0:DEPTH];
  wire [2:0]       following_terms [0:DEPTH];

  assign head_terms[0] = {BEAT{1'b0}};
  assign now_terms[0] = 3'd0;
  assign following_terms[0] = 3'd0;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire [BEAT-1:0] data;
      reg  [2:0]      shift;        // x mod 8 of the entry's block

      assign writable[entry] = return_slot[entry] & ~complete[entry];

      always @(posedge clk) begin
        if (reserve & reserve_slot[entry])
          shift <= reserve_shift;
      end

      for (column = 0; column < 8; column = column + 1) begin : g_group
        wire            clk_group;
        reg [GROUP-1:0] pixels;

        fhs_clock_gate u_gate (
          .clk         (clk),
          .enable      (writable[entry] & write_mask[column]),
          .test_enable (test_enable),
          .gated_clk   (clk_group)
        );

        for (row = 0; row < ROWS; row = row + 1) begin : g_pixel
          always @(posedge clk_group) begin
            pixels[32*row+31:32*row] <= rotated[32*(8*row+column)+31:32*(8*row+column)];
          end

          assign data[32*(8*row+column)+31:32*(8*row+column)] = pixels[32*row+31:32*row];
        end
      end

      // one-hot reads as AND-OR trees
      assign head_terms[entry+1] = head_terms[entry] | (data & {BEAT{head_slot[entry]}});
      assign now_terms[entry+1] = now_terms[entry] | (shift & {3{return_slot[entry]}});
      assign following_terms[entry+1] = following_terms[entry] | (shift & {3{return_following[entry]}});
    end
  endgenerate

  assign head_data = head_terms[DEPTH];
  assign shift_now = now_terms[DEPTH];
  assign shift_following = following_terms[DEPTH];

  // OUTPUT

  // A right beat that completes the head entry goes out in the cycle it
  // arrives, merged with the left half already in the buffer. The merge
  // select comes from registers alone; the late rt_valid only enables the
  // send.
  reg  [2:0]      credits;
  wire            head_complete;
  wire            merge_direct;
  wire            credit_free;
  wire            direct;
  wire            send;

  wire            send_head;
  wire            send_ready;

  assign head_complete = |(complete & head_slot);
  assign merge_direct = ~return_left & (return_slot == head_slot) & ~head_complete;
  assign credit_free = (credits != 3'd0);
  assign send_head = credit_free & head_complete;
  assign send_ready = credit_free & merge_direct;
  assign direct = rt_valid & send_ready;
  assign send = send_head | direct;

  wire [BEAT-1:0] merged;

  generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_merge_row
      for (column = 0; column < 8; column = column + 1) begin : g_merge_column
        assign merged[32*(8*row+column)+31:32*(8*row+column)] = (merge_direct & right_mask[column])
                                                               ? rotated[32*(8*row+column)+31:32*(8*row+column)]
                                                               : head_data[32*(8*row+column)+31:32*(8*row+column)];
      end
    end
  endgenerate

  wire            clk_output;
  reg  [BEAT-1:0] output_pixels;

  // The output register also loads while a send waits only for rt_valid,
  // so that its clock gate takes an enable from registers alone. px_data
  // counts only with px_valid.
  fhs_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (send_head | send_ready),
    .test_enable (test_enable),
    .gated_clk   (clk_output)
  );

  always @(posedge clk_output) begin
    output_pixels <= merged;
  end

  assign px_data[BEAT-1:0] = output_pixels;

  generate
    if (BEAT < 512) begin : g_upper
      assign px_data[511:BEAT] = {(512-BEAT){1'b0}};
    end
  endgenerate

  // CONTROL

  // Both outcomes of each count are formed from registers, and the late send
  // only selects.
  wire [3:0] reserved_kept;
  wire [3:0] reserved_sent;
  wire [2:0] credits_kept;
  wire [2:0] credits_sent;

  assign reserved_kept = reserved + {3'd0, reserve};
  assign reserved_sent = reserved_kept - 4'd1;
  assign credits_kept = credits + {2'd0, px_credit};
  assign credits_sent = credits_kept - 3'd1;

  // PACING
  assign waiting = reserved + {1'b0, 3'd4 - credits};

  always @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 4'd0;
      reserve_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      return_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      return_right <= 1'b0;
      head_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      complete <= {DEPTH{1'b0}};
      credits <= 3'd4;
      px_valid <= 1'b0;
    end else begin
      reserved <= send ? reserved_sent : reserved_kept;
      if (reserve)
        reserve_slot <= {reserve_slot[DEPTH-2:0], reserve_slot[DEPTH-1]};
      if (send)
        head_slot <= {head_slot[DEPTH-2:0], head_slot[DEPTH-1]};
      credits <= send ? credits_sent : credits_kept;
      px_valid <= send;
      if (rt_valid)
        return_right <= return_left;
      if (completes)
        return_slot <= return_following;
      complete <= (complete & ~(head_slot & {DEPTH{send}}))
                | (return_slot & {DEPTH{completes & ~direct}});
    end
  end

  // Looked up again every cycle, so an entry reserved after its neighbour
  // completed still brings its own shift before its first beat returns.
  always @(posedge clk) begin
    return_shift <= completes ? shift_following : shift_now;
  end

endmodule
