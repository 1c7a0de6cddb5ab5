// Top level of the frame-generation history store: four slices, gather and the hub.
module fhs_top #(
  parameter LANES = 16
) (
  input  wire         clk,
  input  wire         rst_n,

  // tile writes
  input  wire         tw_valid,
  output wire         tw_ready,
  input  wire [23:0]  tw_addr,
  input  wire [255:0] tw_data,

  // vectors
  input  wire         vec_valid,
  output wire         vec_ready,
  input  wire [63:0]  vec_data,

  // pixels
  output wire         px0_valid,
  input  wire         px0_ready,
  output wire [511:0] px0_data,
  output wire         px1_valid,
  input  wire         px1_ready,
  output wire [511:0] px1_data,

  // register port
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         reg_req,
  output wire         reg_ack,
  input  wire         reg_we,
  input  wire [3:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire [31:0]  reg_rdata,

  // scan
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_out
);

  localparam BEAT = 32 * LANES;

  // LANES check
  generate
    if (LANES != 8 && LANES != 16) begin : g_unsupported_lanes
      fhs_unsupported_lanes u_stop ();
    end
  endgenerate

  wire test_enable;

  assign test_enable = scan_en | test_mode;

  // scan insertion replaces these ties
  assign scan_out = 9'd0;

  // RESETS

  wire core_reset_n;
  wire register_reset_n;
  reg  partition_reset_n;

  fhs_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_n)
  );

  fhs_sync u_register_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (register_reset_n)
  );

  always @(posedge clk) begin
    partition_reset_n <= core_reset_n;
  end

  // NETS BETWEEN UNITS

  wire          ports_open;
  wire          conflict;
  wire          miss_event;

  wire          gather_vec_valid;
  wire [63:0]   gather_vec_data;
  wire          gather_vec_ready;

  wire          rq0_valid;
  wire [1:0]    rq0_slice;
  wire          rq0_slot;
  wire [9:0]    rq0_tx;
  wire [9:0]    rq0_ty;
  wire [2:0]    rq0_row;
  wire [1:0]    rq0_pair;
  wire          rq0_last;
  wire          rq0_credit;
  wire          rq1_valid;
  wire [1:0]    rq1_slice;
  wire          rq1_slot;
  wire [9:0]    rq1_tx;
  wire [9:0]    rq1_ty;
  wire [2:0]    rq1_row;
  wire [1:0]    rq1_pair;
  wire          rq1_last;
  wire          rq1_credit;

  wire [3:0]    bq_valid;
  wire [3:0]    bq_slot;
  wire [39:0]   bq_tx;
  wire [39:0]   bq_ty;
  wire [11:0]   bq_row;

  wire [3:0]    write_head_valid;
  wire [3:0]    write_send;
  wire [3:0]    slice_tw_valid;
  wire [95:0]   slice_tw_addr;
  wire [1023:0] slice_tw_data;

  wire          return0_valid;
  wire [1:0]    return0_slice;
  wire          return1_valid;
  wire [1:0]    return1_slice;

  wire [3:0]    bt_valid;
  wire [3:0]    bt_miss;
  wire [BEAT-1:0] bt_data0;
  wire [BEAT-1:0] bt_data1;
  wire [BEAT-1:0] bt_data2;
  wire [BEAT-1:0] bt_data3;
  wire [3:0]    st_ready;

  wire          rt0_valid;
  wire [BEAT-1:0] rt0_data;
  wire          rt1_valid;
  wire [BEAT-1:0] rt1_data;

  wire          gather_px0_valid;
  wire [511:0]  gather_px0_data;
  wire          px0_credit;
  wire          gather_px1_valid;
  wire [511:0]  gather_px1_data;
  wire          px1_credit;

  wire          cfg_older_slot;
  wire [9:0]    cfg_width;
  wire [9:0]    cfg_height;
  wire [1:0]    st_clamp;
  wire [1:0]    spare_in;
  wire [1:0]    spare_out;

  wire          core_request;
  wire          core_we;
  wire [3:0]    core_addr;
  wire [31:0]   core_wdata;
  wire          core_ack;
  wire          core_in_reset;
  wire [31:0]   core_rdata;

  // PORTS

  fhs_write_port u_write_port (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_enable    (test_enable),
    .ports_open     (ports_open),
    .tw_valid       (tw_valid),
    .tw_ready       (tw_ready),
    .tw_addr        (tw_addr),
    .tw_data        (tw_data),
    .head_valid     (write_head_valid),
    .send           (write_send),
    .slice_tw_valid (slice_tw_valid),
    .slice_tw_addr  (slice_tw_addr),
    .slice_tw_data  (slice_tw_data)
  );

  fhs_vector_port u_vector_port (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .ports_open   (ports_open),
    .vec_valid    (vec_valid),
    .vec_ready    (vec_ready),
    .vec_data     (vec_data),
    .gather_ready (gather_vec_ready),
    .gather_valid (gather_vec_valid),
    .gather_data  (gather_vec_data)
  );

  fhs_pixel_port u_pixel_port0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_enable   (test_enable),
    .gather_valid  (gather_px0_valid),
    .gather_data   (gather_px0_data),
    .gather_credit (px0_credit),
    .px_valid      (px0_valid),
    .px_ready      (px0_ready),
    .px_data       (px0_data)
  );

  fhs_pixel_port u_pixel_port1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_enable   (test_enable),
    .gather_valid  (gather_px1_valid),
    .gather_data   (gather_px1_data),
    .gather_credit (px1_credit),
    .px_valid      (px1_valid),
    .px_ready      (px1_ready),
    .px_data       (px1_data)
  );

  // REGISTER PORT

  fhs_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst_n     (register_reset_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_request  (core_request),
    .core_we       (core_we),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_in_reset (core_in_reset),
    .core_rdata    (core_rdata)
  );

  fhs_reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_enable    (test_enable),
    .port_request   (core_request),
    .port_we        (core_we),
    .port_addr      (core_addr),
    .port_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_in_reset  (core_in_reset),
    .core_rdata     (core_rdata),
    .conflict       (conflict),
    .miss_event     (miss_event),
    .st_clamp       (st_clamp),
    .st_ready       (st_ready),
    .spare_out      (spare_out),
    .ports_open     (ports_open),
    .cfg_older_slot (cfg_older_slot),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .spare_in       (spare_in)
  );

  // HUB AND CROSSBAR

  fhs_hub u_hub (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .rq0_valid        (rq0_valid),
    .rq0_slice        (rq0_slice),
    .rq0_slot         (rq0_slot),
    .rq0_tx           (rq0_tx),
    .rq0_ty           (rq0_ty),
    .rq0_row          (rq0_row),
    .rq0_pair         (rq0_pair),
    .rq0_last         (rq0_last),
    .rq0_credit       (rq0_credit),
    .rq1_valid        (rq1_valid),
    .rq1_slice        (rq1_slice),
    .rq1_slot         (rq1_slot),
    .rq1_tx           (rq1_tx),
    .rq1_ty           (rq1_ty),
    .rq1_row          (rq1_row),
    .rq1_pair         (rq1_pair),
    .rq1_last         (rq1_last),
    .rq1_credit       (rq1_credit),
    .bq_valid         (bq_valid),
    .bq_slot          (bq_slot),
    .bq_tx            (bq_tx),
    .bq_ty            (bq_ty),
    .bq_row           (bq_row),
    .write_head_valid (write_head_valid),
    .write_send       (write_send),
    .return0_valid    (return0_valid),
    .return0_slice    (return0_slice),
    .return1_valid    (return1_valid),
    .return1_slice    (return1_slice),
    .conflict         (conflict)
  );

  fhs_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_enable   (test_enable),
    .return0_valid (return0_valid),
    .return0_slice (return0_slice),
    .return1_valid (return1_valid),
    .return1_slice (return1_slice),
    .bt_valid      (bt_valid),
    .bt_miss       (bt_miss),
    .bt_data0      (bt_data0),
    .bt_data1      (bt_data1),
    .bt_data2      (bt_data2),
    .bt_data3      (bt_data3),
    .rt0_valid     (rt0_valid),
    .rt0_data      (rt0_data),
    .rt1_valid     (rt1_valid),
    .rt1_data      (rt1_data),
    .miss_event    (miss_event)
  );

  // SLICES
  // The partitions are hardened at their default LANES, which must equal this
  // one. A hardened block takes no parameter from its parent.

  fhs_slice u_slice0 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (8'd0),
    .scan_out  (),
    .bq_valid  (bq_valid[0]),
    .bq_slot   (bq_slot[0]),
    .bq_tx     (bq_tx[9:0]),
    .bq_ty     (bq_ty[9:0]),
    .bq_row    (bq_row[2:0]),
    .tw_valid  (slice_tw_valid[0]),
    .tw_addr   (slice_tw_addr[23:0]),
    .tw_data   (slice_tw_data[255:0]),
    .bt_valid  (bt_valid[0]),
    .bt_miss   (bt_miss[0]),
    .bt_data   (bt_data0),
    .st_ready  (st_ready[0])
  );

  fhs_slice u_slice1 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (8'd0),
    .scan_out  (),
    .bq_valid  (bq_valid[1]),
    .bq_slot   (bq_slot[1]),
    .bq_tx     (bq_tx[19:10]),
    .bq_ty     (bq_ty[19:10]),
    .bq_row    (bq_row[5:3]),
    .tw_valid  (slice_tw_valid[1]),
    .tw_addr   (slice_tw_addr[47:24]),
    .tw_data   (slice_tw_data[511:256]),
    .bt_valid  (bt_valid[1]),
    .bt_miss   (bt_miss[1]),
    .bt_data   (bt_data1),
    .st_ready  (st_ready[1])
  );

  fhs_slice u_slice2 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (8'd0),
    .scan_out  (),
    .bq_valid  (bq_valid[2]),
    .bq_slot   (bq_slot[2]),
    .bq_tx     (bq_tx[29:20]),
    .bq_ty     (bq_ty[29:20]),
    .bq_row    (bq_row[8:6]),
    .tw_valid  (slice_tw_valid[2]),
    .tw_addr   (slice_tw_addr[71:48]),
    .tw_data   (slice_tw_data[767:512]),
    .bt_valid  (bt_valid[2]),
    .bt_miss   (bt_miss[2]),
    .bt_data   (bt_data2),
    .st_ready  (st_ready[2])
  );

  fhs_slice u_slice3 (
    .clk       (clk),
    .rst_n     (partition_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (8'd0),
    .scan_out  (),
    .bq_valid  (bq_valid[3]),
    .bq_slot   (bq_slot[3]),
    .bq_tx     (bq_tx[39:30]),
    .bq_ty     (bq_ty[39:30]),
    .bq_row    (bq_row[11:9]),
    .tw_valid  (slice_tw_valid[3]),
    .tw_addr   (slice_tw_addr[95:72]),
    .tw_data   (slice_tw_data[1023:768]),
    .bt_valid  (bt_valid[3]),
    .bt_miss   (bt_miss[3]),
    .bt_data   (bt_data3),
    .st_ready  (st_ready[3])
  );

  // GATHER

  fhs_gather u_gather (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (),
    .vec_valid      (gather_vec_valid),
    .vec_data       (gather_vec_data),
    .vec_ready      (gather_vec_ready),
    .rq0_valid      (rq0_valid),
    .rq0_slice      (rq0_slice),
    .rq0_slot       (rq0_slot),
    .rq0_tx         (rq0_tx),
    .rq0_ty         (rq0_ty),
    .rq0_row        (rq0_row),
    .rq0_pair       (rq0_pair),
    .rq0_last       (rq0_last),
    .rq0_credit     (rq0_credit),
    .rq1_valid      (rq1_valid),
    .rq1_slice      (rq1_slice),
    .rq1_slot       (rq1_slot),
    .rq1_tx         (rq1_tx),
    .rq1_ty         (rq1_ty),
    .rq1_row        (rq1_row),
    .rq1_pair       (rq1_pair),
    .rq1_last       (rq1_last),
    .rq1_credit     (rq1_credit),
    .rt0_valid      (rt0_valid),
    .rt0_data       (rt0_data),
    .rt1_valid      (rt1_valid),
    .rt1_data       (rt1_data),
    .px0_valid      (gather_px0_valid),
    .px0_data       (gather_px0_data),
    .px0_credit     (px0_credit),
    .px1_valid      (gather_px1_valid),
    .px1_data       (gather_px1_data),
    .px1_credit     (px1_credit),
    .cfg_older_slot (cfg_older_slot),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .st_clamp       (st_clamp),
    .spare_in       (spare_in),
    .spare_out      (spare_out)
  );

endmodule
