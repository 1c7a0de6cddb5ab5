// Tile-write port with one command queue for each slice.
module fhs_write_port (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_enable,
  input  wire          ports_open,

  input  wire          tw_valid,
  output reg           tw_ready,
  input  wire [23:0]   tw_addr,
  input  wire [255:0]  tw_data,

  // write slots from the hub
  output wire [3:0]    head_valid,
  input  wire [3:0]    send,

  // commands to the slices
  output reg  [3:0]    slice_tw_valid,
  output wire [95:0]   slice_tw_addr,
  output wire [1023:0] slice_tw_data
);

  // PORT REGISTER
  // The port register takes the command as it arrives, and the slice is
  // decoded behind it, so that no logic stands between the far fabric's
  // 400 ps input budget and a flop.
  wire         accept;
  reg          port_valid;
  reg  [279:0] port_command;   // address 279:256, data 255:0
  wire [23:0]  port_addr;
  wire [1:0]   slice;
  wire [3:0]   port_slice;     // one-hot

  assign accept = tw_valid & tw_ready;

  // The port register loads every cycle and is read only in the cycle
  // after a transfer. A clock gate here would take its enable straight
  // from the port, too late for the gate's setup.
  always @(posedge clk) begin
    port_command <= {tw_addr, tw_data};
  end

  always @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= accept;
  end

  // A tag write goes to slice (tx + 2 * slot) mod 4, a sector-pair write to
  // the slice in its address.
  assign port_addr = port_command[279:256];
  assign slice = port_addr[23] ? {port_addr[1] ^ port_addr[20], port_addr[0]} : port_addr[21:20];
  assign port_slice = 4'b0001 << slice;

  // SLICE QUEUES

  // Head and one buffer entry a slice. Under full read load a head write
  // leaves within 8 cycles, so one entry behind it keeps a slice's rate.
  localparam [2:0] QUEUE_DEPTH = 3'd2;

  wire [3:0] room_after_one;    // count + push - pop <= depth - 2
  wire [3:0] room_after_none;   // count + push - pop <= depth - 1

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      wire         push;
      wire [279:0] head_command;
      wire [2:0]   count;
      wire [2:0]   pending;
      wire         clk_slice;
      reg  [279:0] slice_command;

      assign push = port_valid & port_slice[s];

      fhs_queue #(
        .WIDTH (280),
        .DEPTH (QUEUE_DEPTH)
      ) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (push),
        .push_data   (port_command),
        .pop         (send[s]),
        .head_valid  (head_valid[s]),
        .head_data   (head_command),
        .count       (count)
      );

      // The room with and without a pop is formed from registers, and the
      // late send only selects.
      assign pending = count + {2'b00, push};
      assign room_after_one[s] = send[s] ? (pending <= QUEUE_DEPTH - 3'd1) : (pending <= QUEUE_DEPTH - 3'd2);
      assign room_after_none[s] = send[s] ? (pending <= QUEUE_DEPTH) : (pending <= QUEUE_DEPTH - 3'd1);

      // slice register
      fhs_clock_gate u_gate_slice (
        .clk         (clk),
        .enable      (send[s]),
        .test_enable (test_enable),
        .gated_clk   (clk_slice)
      );

      always @(posedge clk_slice) begin
        slice_command <= head_command;
      end

      always @(posedge clk) begin
        if (!rst_n)
          slice_tw_valid[s] <= 1'b0;
        else
          slice_tw_valid[s] <= send[s];
      end

      assign slice_tw_addr[24*s+23:24*s] = slice_command[279:256];
      assign slice_tw_data[256*s+255:256*s] = slice_command[255:0];
    end
  endgenerate

  // READY

  // A command accepted in cycle n is pushed in cycle n + 1. Ready for the
  // next cycle therefore leaves room for one more command in every queue
  // beyond the one that may be accepted now, counting this cycle's sends but
  // none after it.
  always @(posedge clk) begin
    if (!rst_n)
      tw_ready <= 1'b0;
    else if (accept)
      tw_ready <= ports_open & (&room_after_one);
    else
      tw_ready <= ports_open & (&room_after_none);
  end

endmodule
