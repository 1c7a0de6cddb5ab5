// Register port on reg_clk, handing each access to the core by a four-phase handshake.
module fhs_reg_port (
  input  wire        reg_clk,
  input  wire        reg_rst_n,       // synchronized
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [3:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,

  // to the core, address and data held while the request is out
  output reg         core_request,
  output reg         core_we,
  output reg  [3:0]  core_addr,
  output reg  [31:0] core_wdata,

  // from the core domain
  input  wire        core_ack,
  input  wire        core_in_reset,
  input  wire [31:0] core_rdata       // held while core_ack
);

  // CROSSINGS

  wire ack_seen;
  wire core_reset_seen;

  fhs_sync u_ack_sync (
    .clk      (reg_clk),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  fhs_sync u_core_reset_sync (
    .clk      (reg_clk),
    .data_in  (core_in_reset),
    .data_out (core_reset_seen)
  );

  // HANDSHAKE

  reg  request_sample;
  reg  pending;          // access taken from the master, not yet acknowledged
  reg  done;             // acknowledged, master still holds reg_req
  wire start;
  wire finish;
  wire release_ack;
  wire pending_next;
  wire done_next;

  // A new access waits for the core's acknowledge to be low, which also
  // covers the return to zero of the access before a reset of this domain.
  assign start = ~pending & ~done & request_sample & ~core_reset_seen & ~ack_seen;
  assign finish = pending & core_request & ack_seen & ~core_reset_seen;
  assign release_ack = done & ~request_sample;
  assign pending_next = start | (pending & ~finish);
  assign done_next = finish | (done & ~release_ack);

  // While the core shows reset, both the request to the core and reg_ack are
  // held low. A pending access is requested again after it, and an
  // acknowledged one raises reg_ack again if reg_req is still high: reg_ack
  // follows the master's reg_req at the edge itself, not its sample, so a
  // master that lowers reg_req just before the port sees the core out of
  // reset gets no acknowledge it could take for its next access.
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_sample <= 1'b0;
      pending <= 1'b0;
      done <= 1'b0;
      core_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_sample <= reg_req;
      pending <= pending_next;
      done <= done_next;
      core_request <= pending_next & ~core_reset_seen;
      reg_ack <= done_next & ~core_reset_seen & reg_req;
    end
  end

  // ADDRESS AND DATA

  // The fields are sampled with reg_req, because a master in reset may drop
  // reg_req and change them in the same cycle. They are also sampled at the
  // edge that releases done, because reg_ack falls one edge before it (or
  // sooner in a core reset), and the master may raise its next access by it.
  // Start at an edge therefore always copies fields sampled at the edge
  // before with reg_req high. Start needs request_sample set, and pending and
  // done clear, after that edge. Pending was then clear before it, since
  // finish would have set done, and done was clear or released. A reset of
  // this domain clears request_sample, and a core reset leaves pending and
  // done as they are, so neither reset breaks this.
  reg        sample_we;
  reg [3:0]  sample_addr;
  reg [31:0] sample_wdata;

  always @(posedge reg_clk) begin
    if (reg_req & ~pending & (~done | release_ack)) begin
      sample_we <= reg_we;
      sample_addr <= reg_addr;
      sample_wdata <= reg_wdata;
    end
  end

  // No reset here: after a reset of this domain the core may still finish
  // the access it had taken, and reads these registers to do so.
  always @(posedge reg_clk) begin
    if (start) begin
      core_we <= sample_we;
      core_addr <= sample_addr;
      core_wdata <= sample_wdata;
    end
  end

  always @(posedge reg_clk) begin
    if (finish)
      reg_rdata <= core_rdata;
  end

endmodule
