// Vector pacing: vec_ready only while a backward vector could still start its pair in time.
module fhs_gather_pacer #(
  parameter LANES = 16
) (
  input  wire clk,
  input  wire rst_n,
  input  wire vec_valid,
  input  wire vec_backward,
  input  wire stall,            // a beat sequencer could not issue
  input  wire [3:0] waiting0,   // beats in path 0's return buffer and pixel queue
  input  wire [3:0] waiting1,
  output reg  vec_ready
);

  localparam [4:0] PAIR_CYCLES = (LANES == 8) ? 5'd16 : 5'd8;

  // vec_ready decided in cycle n lets the top accept a vector in n + 2, which
  // arrives here in n + 3, is clamped in n + 4 and starts its pair in n + 5 at
  // the earliest. The first pixel beats are valid at the top 13 cycles after
  // the start (right beat issued in s + 1, returned in s + 11, sent at once,
  // pixel queue head in s + 13), so a start by n + 8 keeps the latency at 19.
  // A limit of 3 cycles past the earliest start lets a forward vector arrive
  // and give back its share before the backward vector behind it must be let
  // in.
  localparam [4:0] START_DELAY = 5'd5;
  localparam [4:0] START_LIMIT = 5'd8;

  // A row group issues only against a free return buffer entry, so beats
  // that wait at a path's output can hold back a new pair's start. Say w
  // beats wait (buffer entries taken and pixel queue credits in use) and u
  // beats of earlier pairs are not yet issued. With the pixel ports ready
  // from the acceptance in n + 2, the queue gives a beat a cycle from n + 2
  // and each credit is back in gather two cycles later, so the j-th beat in
  // line frees its entry by n + j. With 11 entries the new pair's first row
  // group then issues by n + w + u - 10, and its first pixels are valid by
  // n + w + u + 3. The backlog is at least u, so w plus the backlog at most
  // 19 keeps the latency at 20.
  localparam [5:0] WAIT_LIMIT = 6'd19;

  // BACKLOG

  // Cycles from now until a new pair could start. Every vector let in but
  // not yet seen counts as a backward one; a forward vector or an empty slot
  // gives its share back as it arrives.
  reg  [4:0] backlog;
  reg  [1:0] allowed;           // vec_ready one and two cycles back
  wire       arriving;
  wire       refund;

  assign arriving = allowed[1];
  assign refund = arriving & ~(vec_valid & vec_backward);

  // ALLOW

  // Both outcomes of the port are prepared from registers, so the port
  // only selects.
  wire [5:0] ahead0;
  wire [5:0] ahead1;
  wire fits;
  wire fits_after_refund;
  wire allow;

  assign ahead0 = {1'b0, backlog} + {2'b00, waiting0};
  assign ahead1 = {1'b0, backlog} + {2'b00, waiting1};
  assign fits = (backlog <= START_LIMIT)
              & (ahead0 <= WAIT_LIMIT)
              & (ahead1 <= WAIT_LIMIT);
  assign fits_after_refund = (backlog <= START_LIMIT + PAIR_CYCLES)
                           & (ahead0 <= WAIT_LIMIT + {1'b0, PAIR_CYCLES})
                           & (ahead1 <= WAIT_LIMIT + {1'b0, PAIR_CYCLES});
  assign allow = fits | (refund & fits_after_refund);

  // NEXT BACKLOG
  wire [4:0] kept;
  wire [4:0] returned;
  wire [4:0] kept_start;
  wire [4:0] returned_start;
  wire [4:0] kept_next;
  wire [4:0] returned_next;
  wire [4:0] kept_allowed;
  wire [4:0] returned_allowed;
  wire [4:0] step;

  assign step = {4'd0, ~stall};
  assign kept = backlog;
  assign returned = backlog - PAIR_CYCLES;
  assign kept_start = (kept > START_DELAY) ? kept : START_DELAY;
  assign returned_start = (returned > START_DELAY) ? returned : START_DELAY;
  assign kept_allowed = kept_start + PAIR_CYCLES - step;
  assign returned_allowed = returned_start + PAIR_CYCLES - step;
  assign kept_next = (kept == 5'd0) ? 5'd0 : kept - step;
  assign returned_next = (returned == 5'd0) ? 5'd0 : returned - step;

  // The four outcomes meet in one AND-OR level whose selects alone see the
  // port. A refund that fits is always an allow, as fits implies
  // fits_after_refund.
  wire [4:0] backlog_next;

  assign backlog_next = ({5{refund & fits_after_refund}} & returned_allowed)
                      | ({5{refund & ~fits_after_refund}} & returned_next)
                      | ({5{~refund & fits}} & kept_allowed)
                      | ({5{~refund & ~fits}} & kept_next);

  always @(posedge clk) begin
    if (!rst_n) begin
      backlog <= 5'd0;
      allowed <= 2'b00;
      vec_ready <= 1'b0;
    end else begin
      backlog <= backlog_next;
      allowed <= {allowed[0], vec_ready};
      vec_ready <= allow;
    end
  end

endmodule
