module tcpa_top (
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic [63:0]  s_axis_tdata,
  output logic [63:0]  m_axis_tdata,

  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_mode,
  input  logic         scan_en,
  // scan chains are stitched by the scan insertion step, so the scan inputs have no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = 8'h00;

  // reset synchronizers
  logic core_rst_n;
  logic ahb_rst_n;

  tcpa_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  tcpa_reset_sync u_rst_ahb (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (ahb_rst_n)
  );

  // ahb slave and crossing
  logic        req;
  logic [11:2] req_address;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_up;

  tcpa_ahb_slave u_ahb (
    .hclk        (hclk),
    .hresetn     (ahb_rst_n),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hready      (ahb_hready),
    .hwdata      (ahb_hwdata),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .hrdata      (ahb_hrdata),
    .req         (req),
    .req_address (req_address),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error),
    .core_up     (core_up)
  );

  // register block
  logic            block_active;
  logic            frame_error;
  logic [11:0]     status_halt;
  logic            ctl_run;
  logic            ctl_clear;
  logic            spine_run;
  logic            spine_clear;
  logic            cfg_valid;
  logic [11:0]     cfg_pe;
  logic [5:0]      cfg_addr;
  logic [31:0]     cfg_data;
  logic [39:0]     xbar_select;
  logic [7:0][6:0] ag_base;
  logic [7:0][6:0] ag_stride0;
  logic [7:0][6:0] ag_stride1;
  logic [7:0][6:0] ag_count0;
  logic [7:0][6:0] ag_count1;

  // refused beats on both streams
  logic input_stall;
  logic result_stall;

  always_comb begin
    input_stall = s_axis_tvalid & ~s_axis_tready;
    result_stall = m_axis_tvalid & ~m_axis_tready;
  end

  tcpa_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req             (req),
    .req_address     (req_address),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .core_up         (core_up),
    .block_active    (block_active),
    .frame_error_set (frame_error),
    .status_halt     (status_halt),
    .input_stall     (input_stall),
    .result_stall    (result_stall),
    .ctl_run         (ctl_run),
    .ctl_clear       (ctl_clear),
    .spine_run       (spine_run),
    .spine_clear     (spine_clear),
    .cfg_valid       (cfg_valid),
    .cfg_pe          (cfg_pe),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .xbar_select     (xbar_select),
    .ag_base         (ag_base),
    .ag_stride0      (ag_stride0),
    .ag_stride1      (ag_stride1),
    .ag_count0       (ag_count0),
    .ag_count1       (ag_count1)
  );

  // crossbar
  logic [159:0] src_data;
  logic [9:0]   src_valid;
  logic [9:0]   src_ready;
  logic [159:0] dst_data;
  logic [9:0]   dst_valid;
  logic [9:0]   dst_ready;

  tcpa_xbar u_xbar (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .run       (spine_run),
    .clear     (spine_clear),
    .select    (xbar_select),
    .src_data  (src_data),
    .src_valid (src_valid),
    .src_ready (src_ready),
    .dst_data  (dst_data),
    .dst_valid (dst_valid),
    .dst_ready (dst_ready)
  );

  // links between stacked tiles, index 0 joins row 0 to row 1, index 1 joins row 1 to row 2
  logic [31:0] left_up_data [2];
  logic [1:0]  left_up_valid [2];
  logic [1:0]  left_up_ready [2];
  logic [31:0] left_down_data [2];
  logic [1:0]  left_down_valid [2];
  logic [1:0]  left_down_ready [2];
  logic [31:0] right_up_data [2];
  logic [1:0]  right_up_valid [2];
  logic [1:0]  right_up_ready [2];
  logic [31:0] right_down_data [2];
  logic [1:0]  right_down_valid [2];
  logic [1:0]  right_down_ready [2];

  // array-edge link outputs and the tiles' scan outputs have no load
  // edge index 0 is l0 south, 1 is l2 north, 2 is r0 south, 3 is r2 north
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] outer_out_data [6];
  logic [5:0]  outer_out_valid;
  logic [5:0]  outer_in_ready;
  logic [31:0] edge_out_data [4];
  logic [1:0]  edge_out_valid [4];
  logic [1:0]  edge_in_ready [4];
  logic [1:0]  tile_scan_out [6];
  /* verilator lint_on UNUSEDSIGNAL */

  // tiles, left column then right column, bottom to top
  tcpa_tile u_tile_l0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .north_out_data  (left_up_data[0]),
    .north_out_valid (left_up_valid[0]),
    .north_out_ready (left_up_ready[0]),
    .north_in_data   (left_down_data[0]),
    .north_in_valid  (left_down_valid[0]),
    .north_in_ready  (left_down_ready[0]),
    .south_out_data  (edge_out_data[0]),
    .south_out_valid (edge_out_valid[0]),
    .south_out_ready (2'b00),
    .south_in_data   (32'h0),
    .south_in_valid  (2'b00),
    .south_in_ready  (edge_in_ready[0]),
    .outer_out_data  (outer_out_data[0]),
    .outer_out_valid (outer_out_valid[0]),
    .outer_out_ready (1'b0),
    .outer_in_data   (16'h0),
    .outer_in_valid  (1'b0),
    .outer_in_ready  (outer_in_ready[0]),
    .spine_out_data  (src_data[15:0]),
    .spine_out_valid (src_valid[0]),
    .spine_out_ready (src_ready[0]),
    .spine_in_data   (dst_data[15:0]),
    .spine_in_valid  (dst_valid[0]),
    .spine_in_ready  (dst_ready[0]),
    .cfg_valid       (cfg_valid),
    .cfg_pe          (cfg_pe[1:0]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .ctl_run         (ctl_run),
    .ctl_clear       (ctl_clear),
    .status_halt     (status_halt[1:0]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[0])
  );

  tcpa_tile u_tile_l1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .north_out_data  (left_up_data[1]),
    .north_out_valid (left_up_valid[1]),
    .north_out_ready (left_up_ready[1]),
    .north_in_data   (left_down_data[1]),
    .north_in_valid  (left_down_valid[1]),
    .north_in_ready  (left_down_ready[1]),
    .south_out_data  (left_down_data[0]),
    .south_out_valid (left_down_valid[0]),
    .south_out_ready (left_down_ready[0]),
    .south_in_data   (left_up_data[0]),
    .south_in_valid  (left_up_valid[0]),
    .south_in_ready  (left_up_ready[0]),
    .outer_out_data  (outer_out_data[1]),
    .outer_out_valid (outer_out_valid[1]),
    .outer_out_ready (1'b0),
    .outer_in_data   (16'h0),
    .outer_in_valid  (1'b0),
    .outer_in_ready  (outer_in_ready[1]),
    .spine_out_data  (src_data[31:16]),
    .spine_out_valid (src_valid[1]),
    .spine_out_ready (src_ready[1]),
    .spine_in_data   (dst_data[31:16]),
    .spine_in_valid  (dst_valid[1]),
    .spine_in_ready  (dst_ready[1]),
    .cfg_valid       (cfg_valid),
    .cfg_pe          (cfg_pe[3:2]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .ctl_run         (ctl_run),
    .ctl_clear       (ctl_clear),
    .status_halt     (status_halt[3:2]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[1])
  );

  tcpa_tile u_tile_l2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .north_out_data  (edge_out_data[1]),
    .north_out_valid (edge_out_valid[1]),
    .north_out_ready (2'b00),
    .north_in_data   (32'h0),
    .north_in_valid  (2'b00),
    .north_in_ready  (edge_in_ready[1]),
    .south_out_data  (left_down_data[1]),
    .south_out_valid (left_down_valid[1]),
    .south_out_ready (left_down_ready[1]),
    .south_in_data   (left_up_data[1]),
    .south_in_valid  (left_up_valid[1]),
    .south_in_ready  (left_up_ready[1]),
    .outer_out_data  (outer_out_data[2]),
    .outer_out_valid (outer_out_valid[2]),
    .outer_out_ready (1'b0),
    .outer_in_data   (16'h0),
    .outer_in_valid  (1'b0),
    .outer_in_ready  (outer_in_ready[2]),
    .spine_out_data  (src_data[47:32]),
    .spine_out_valid (src_valid[2]),
    .spine_out_ready (src_ready[2]),
    .spine_in_data   (dst_data[47:32]),
    .spine_in_valid  (dst_valid[2]),
    .spine_in_ready  (dst_ready[2]),
    .cfg_valid       (cfg_valid),
    .cfg_pe          (cfg_pe[5:4]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .ctl_run         (ctl_run),
    .ctl_clear       (ctl_clear),
    .status_halt     (status_halt[5:4]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[2])
  );

  tcpa_tile u_tile_r0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .north_out_data  (right_up_data[0]),
    .north_out_valid (right_up_valid[0]),
    .north_out_ready (right_up_ready[0]),
    .north_in_data   (right_down_data[0]),
    .north_in_valid  (right_down_valid[0]),
    .north_in_ready  (right_down_ready[0]),
    .south_out_data  (edge_out_data[2]),
    .south_out_valid (edge_out_valid[2]),
    .south_out_ready (2'b00),
    .south_in_data   (32'h0),
    .south_in_valid  (2'b00),
    .south_in_ready  (edge_in_ready[2]),
    .outer_out_data  (outer_out_data[3]),
    .outer_out_valid (outer_out_valid[3]),
    .outer_out_ready (1'b0),
    .outer_in_data   (16'h0),
    .outer_in_valid  (1'b0),
    .outer_in_ready  (outer_in_ready[3]),
    .spine_out_data  (src_data[63:48]),
    .spine_out_valid (src_valid[3]),
    .spine_out_ready (src_ready[3]),
    .spine_in_data   (dst_data[63:48]),
    .spine_in_valid  (dst_valid[3]),
    .spine_in_ready  (dst_ready[3]),
    .cfg_valid       (cfg_valid),
    .cfg_pe          (cfg_pe[7:6]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .ctl_run         (ctl_run),
    .ctl_clear       (ctl_clear),
    .status_halt     (status_halt[7:6]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[3])
  );

  tcpa_tile u_tile_r1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .north_out_data  (right_up_data[1]),
    .north_out_valid (right_up_valid[1]),
    .north_out_ready (right_up_ready[1]),
    .north_in_data   (right_down_data[1]),
    .north_in_valid  (right_down_valid[1]),
    .north_in_ready  (right_down_ready[1]),
    .south_out_data  (right_down_data[0]),
    .south_out_valid (right_down_valid[0]),
    .south_out_ready (right_down_ready[0]),
    .south_in_data   (right_up_data[0]),
    .south_in_valid  (right_up_valid[0]),
    .south_in_ready  (right_up_ready[0]),
    .outer_out_data  (outer_out_data[4]),
    .outer_out_valid (outer_out_valid[4]),
    .outer_out_ready (1'b0),
    .outer_in_data   (16'h0),
    .outer_in_valid  (1'b0),
    .outer_in_ready  (outer_in_ready[4]),
    .spine_out_data  (src_data[79:64]),
    .spine_out_valid (src_valid[4]),
    .spine_out_ready (src_ready[4]),
    .spine_in_data   (dst_data[79:64]),
    .spine_in_valid  (dst_valid[4]),
    .spine_in_ready  (dst_ready[4]),
    .cfg_valid       (cfg_valid),
    .cfg_pe          (cfg_pe[9:8]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .ctl_run         (ctl_run),
    .ctl_clear       (ctl_clear),
    .status_halt     (status_halt[9:8]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[4])
  );

  tcpa_tile u_tile_r2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .north_out_data  (edge_out_data[3]),
    .north_out_valid (edge_out_valid[3]),
    .north_out_ready (2'b00),
    .north_in_data   (32'h0),
    .north_in_valid  (2'b00),
    .north_in_ready  (edge_in_ready[3]),
    .south_out_data  (right_down_data[1]),
    .south_out_valid (right_down_valid[1]),
    .south_out_ready (right_down_ready[1]),
    .south_in_data   (right_up_data[1]),
    .south_in_valid  (right_up_valid[1]),
    .south_in_ready  (right_up_ready[1]),
    .outer_out_data  (outer_out_data[5]),
    .outer_out_valid (outer_out_valid[5]),
    .outer_out_ready (1'b0),
    .outer_in_data   (16'h0),
    .outer_in_valid  (1'b0),
    .outer_in_ready  (outer_in_ready[5]),
    .spine_out_data  (src_data[95:80]),
    .spine_out_valid (src_valid[5]),
    .spine_out_ready (src_ready[5]),
    .spine_in_data   (dst_data[95:80]),
    .spine_in_valid  (dst_valid[5]),
    .spine_in_ready  (dst_ready[5]),
    .cfg_valid       (cfg_valid),
    .cfg_pe          (cfg_pe[11:10]),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .ctl_run         (ctl_run),
    .ctl_clear       (ctl_clear),
    .status_halt     (status_halt[11:10]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[5])
  );

  // input side
  logic [3:0]   ibuf_write_enable;
  logic [31:0]  ibuf_write_address;
  logic [127:0] ibuf_write_data;
  logic [3:0]   ibuf_read_enable;
  logic [7:0]   ibuf_read_address [4];
  logic [31:0]  ibuf_read_data [4];
  logic [15:0]  ibuf_half_state;
  logic [7:0]   ibuf_drain_start;
  logic [7:0]   ibuf_drain_done;

  tcpa_input_writer u_input_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (spine_run),
    .clear         (spine_clear),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .frame_error   (frame_error),
    .write_enable  (ibuf_write_enable),
    .write_address (ibuf_write_address),
    .write_data    (ibuf_write_data),
    .half_state    (ibuf_half_state),
    .drain_start   (ibuf_drain_start),
    .drain_done    (ibuf_drain_done)
  );

  tcpa_sram_2p u_ibuf0 (
    .clk           (clk),
    .write_enable  (ibuf_write_enable[0]),
    .write_address (ibuf_write_address[7:0]),
    .write_data    (ibuf_write_data[31:0]),
    .read_enable   (ibuf_read_enable[0]),
    .read_address  (ibuf_read_address[0]),
    .read_data     (ibuf_read_data[0])
  );

  tcpa_sram_2p u_ibuf1 (
    .clk           (clk),
    .write_enable  (ibuf_write_enable[1]),
    .write_address (ibuf_write_address[15:8]),
    .write_data    (ibuf_write_data[63:32]),
    .read_enable   (ibuf_read_enable[1]),
    .read_address  (ibuf_read_address[1]),
    .read_data     (ibuf_read_data[1])
  );

  tcpa_sram_2p u_ibuf2 (
    .clk           (clk),
    .write_enable  (ibuf_write_enable[2]),
    .write_address (ibuf_write_address[23:16]),
    .write_data    (ibuf_write_data[95:64]),
    .read_enable   (ibuf_read_enable[2]),
    .read_address  (ibuf_read_address[2]),
    .read_data     (ibuf_read_data[2])
  );

  tcpa_sram_2p u_ibuf3 (
    .clk           (clk),
    .write_enable  (ibuf_write_enable[3]),
    .write_address (ibuf_write_address[31:24]),
    .write_data    (ibuf_write_data[127:96]),
    .read_enable   (ibuf_read_enable[3]),
    .read_address  (ibuf_read_address[3]),
    .read_data     (ibuf_read_data[3])
  );

  tcpa_lane_reader u_lane0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (spine_run),
    .clear        (spine_clear),
    .base         (ag_base[0]),
    .stride0      (ag_stride0[0]),
    .stride1      (ag_stride1[0]),
    .count0       (ag_count0[0]),
    .count1       (ag_count1[0]),
    .half_state   (ibuf_half_state[3:0]),
    .drain_start  (ibuf_drain_start[1:0]),
    .drain_done   (ibuf_drain_done[1:0]),
    .read_enable  (ibuf_read_enable[0]),
    .read_address (ibuf_read_address[0]),
    .read_data    (ibuf_read_data[0]),
    .lane_data    (src_data[111:96]),
    .lane_valid   (src_valid[6]),
    .lane_ready   (src_ready[6])
  );

  tcpa_lane_reader u_lane1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (spine_run),
    .clear        (spine_clear),
    .base         (ag_base[1]),
    .stride0      (ag_stride0[1]),
    .stride1      (ag_stride1[1]),
    .count0       (ag_count0[1]),
    .count1       (ag_count1[1]),
    .half_state   (ibuf_half_state[7:4]),
    .drain_start  (ibuf_drain_start[3:2]),
    .drain_done   (ibuf_drain_done[3:2]),
    .read_enable  (ibuf_read_enable[1]),
    .read_address (ibuf_read_address[1]),
    .read_data    (ibuf_read_data[1]),
    .lane_data    (src_data[127:112]),
    .lane_valid   (src_valid[7]),
    .lane_ready   (src_ready[7])
  );

  tcpa_lane_reader u_lane2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (spine_run),
    .clear        (spine_clear),
    .base         (ag_base[2]),
    .stride0      (ag_stride0[2]),
    .stride1      (ag_stride1[2]),
    .count0       (ag_count0[2]),
    .count1       (ag_count1[2]),
    .half_state   (ibuf_half_state[11:8]),
    .drain_start  (ibuf_drain_start[5:4]),
    .drain_done   (ibuf_drain_done[5:4]),
    .read_enable  (ibuf_read_enable[2]),
    .read_address (ibuf_read_address[2]),
    .read_data    (ibuf_read_data[2]),
    .lane_data    (src_data[143:128]),
    .lane_valid   (src_valid[8]),
    .lane_ready   (src_ready[8])
  );

  tcpa_lane_reader u_lane3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run          (spine_run),
    .clear        (spine_clear),
    .base         (ag_base[3]),
    .stride0      (ag_stride0[3]),
    .stride1      (ag_stride1[3]),
    .count0       (ag_count0[3]),
    .count1       (ag_count1[3]),
    .half_state   (ibuf_half_state[15:12]),
    .drain_start  (ibuf_drain_start[7:6]),
    .drain_done   (ibuf_drain_done[7:6]),
    .read_enable  (ibuf_read_enable[3]),
    .read_address (ibuf_read_address[3]),
    .read_data    (ibuf_read_data[3]),
    .lane_data    (src_data[159:144]),
    .lane_valid   (src_valid[9]),
    .lane_ready   (src_ready[9])
  );

  // result side
  logic [3:0]   rbuf_write_enable;
  logic [7:0]   rbuf_write_address [4];
  logic [31:0]  rbuf_write_data [4];
  logic [3:0]   rbuf_read_enable;
  logic [31:0]  rbuf_read_address;
  logic [127:0] rbuf_read_data;
  logic [15:0]  rbuf_half_state;
  logic [7:0]   rbuf_fill_start;
  logic [7:0]   rbuf_fill_done;

  tcpa_result_packer u_packer0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (spine_run),
    .clear         (spine_clear),
    .base          (ag_base[4]),
    .stride0       (ag_stride0[4]),
    .stride1       (ag_stride1[4]),
    .count0        (ag_count0[4]),
    .count1        (ag_count1[4]),
    .lane_data     (dst_data[111:96]),
    .lane_valid    (dst_valid[6]),
    .lane_ready    (dst_ready[6]),
    .half_state    (rbuf_half_state[3:0]),
    .fill_start    (rbuf_fill_start[1:0]),
    .fill_done     (rbuf_fill_done[1:0]),
    .write_enable  (rbuf_write_enable[0]),
    .write_address (rbuf_write_address[0]),
    .write_data    (rbuf_write_data[0])
  );

  tcpa_result_packer u_packer1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (spine_run),
    .clear         (spine_clear),
    .base          (ag_base[5]),
    .stride0       (ag_stride0[5]),
    .stride1       (ag_stride1[5]),
    .count0        (ag_count0[5]),
    .count1        (ag_count1[5]),
    .lane_data     (dst_data[127:112]),
    .lane_valid    (dst_valid[7]),
    .lane_ready    (dst_ready[7]),
    .half_state    (rbuf_half_state[7:4]),
    .fill_start    (rbuf_fill_start[3:2]),
    .fill_done     (rbuf_fill_done[3:2]),
    .write_enable  (rbuf_write_enable[1]),
    .write_address (rbuf_write_address[1]),
    .write_data    (rbuf_write_data[1])
  );

  tcpa_result_packer u_packer2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (spine_run),
    .clear         (spine_clear),
    .base          (ag_base[6]),
    .stride0       (ag_stride0[6]),
    .stride1       (ag_stride1[6]),
    .count0        (ag_count0[6]),
    .count1        (ag_count1[6]),
    .lane_data     (dst_data[143:128]),
    .lane_valid    (dst_valid[8]),
    .lane_ready    (dst_ready[8]),
    .half_state    (rbuf_half_state[11:8]),
    .fill_start    (rbuf_fill_start[5:4]),
    .fill_done     (rbuf_fill_done[5:4]),
    .write_enable  (rbuf_write_enable[2]),
    .write_address (rbuf_write_address[2]),
    .write_data    (rbuf_write_data[2])
  );

  tcpa_result_packer u_packer3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (spine_run),
    .clear         (spine_clear),
    .base          (ag_base[7]),
    .stride0       (ag_stride0[7]),
    .stride1       (ag_stride1[7]),
    .count0        (ag_count0[7]),
    .count1        (ag_count1[7]),
    .lane_data     (dst_data[159:144]),
    .lane_valid    (dst_valid[9]),
    .lane_ready    (dst_ready[9]),
    .half_state    (rbuf_half_state[15:12]),
    .fill_start    (rbuf_fill_start[7:6]),
    .fill_done     (rbuf_fill_done[7:6]),
    .write_enable  (rbuf_write_enable[3]),
    .write_address (rbuf_write_address[3]),
    .write_data    (rbuf_write_data[3])
  );

  tcpa_sram_2p u_rbuf0 (
    .clk           (clk),
    .write_enable  (rbuf_write_enable[0]),
    .write_address (rbuf_write_address[0]),
    .write_data    (rbuf_write_data[0]),
    .read_enable   (rbuf_read_enable[0]),
    .read_address  (rbuf_read_address[7:0]),
    .read_data     (rbuf_read_data[31:0])
  );

  tcpa_sram_2p u_rbuf1 (
    .clk           (clk),
    .write_enable  (rbuf_write_enable[1]),
    .write_address (rbuf_write_address[1]),
    .write_data    (rbuf_write_data[1]),
    .read_enable   (rbuf_read_enable[1]),
    .read_address  (rbuf_read_address[15:8]),
    .read_data     (rbuf_read_data[63:32])
  );

  tcpa_sram_2p u_rbuf2 (
    .clk           (clk),
    .write_enable  (rbuf_write_enable[2]),
    .write_address (rbuf_write_address[2]),
    .write_data    (rbuf_write_data[2]),
    .read_enable   (rbuf_read_enable[2]),
    .read_address  (rbuf_read_address[23:16]),
    .read_data     (rbuf_read_data[95:64])
  );

  tcpa_sram_2p u_rbuf3 (
    .clk           (clk),
    .write_enable  (rbuf_write_enable[3]),
    .write_address (rbuf_write_address[3]),
    .write_data    (rbuf_write_data[3]),
    .read_enable   (rbuf_read_enable[3]),
    .read_address  (rbuf_read_address[31:24]),
    .read_data     (rbuf_read_data[127:96])
  );

  tcpa_result_reader u_result_reader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (spine_run),
    .clear         (spine_clear),
    .result_select (xbar_select[39:24]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .block_active  (block_active),
    .read_enable   (rbuf_read_enable),
    .read_address  (rbuf_read_address),
    .read_data     (rbuf_read_data),
    .half_state    (rbuf_half_state),
    .fill_start    (rbuf_fill_start),
    .fill_done     (rbuf_fill_done)
  );

endmodule
