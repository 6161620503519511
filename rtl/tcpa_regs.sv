module tcpa_regs (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            req,
  input  logic [11:2]     req_address,
  input  logic            req_write,
  input  logic [31:0]     req_wdata,
  output logic            ack,
  output logic [31:0]     ack_rdata,
  output logic            ack_error,
  output logic            core_up,

  input  logic            block_active,
  input  logic            frame_error_set,
  input  logic [11:0]     status_halt,
  input  logic            input_stall,
  input  logic            result_stall,

  output logic            ctl_run,
  output logic            ctl_clear,
  output logic            spine_run,
  output logic            spine_clear,

  output logic            cfg_valid,
  output logic [11:0]     cfg_pe,
  output logic [5:0]      cfg_addr,
  output logic [31:0]     cfg_data,

  output logic [39:0]     xbar_select,
  output logic [7:0][6:0] ag_base,
  output logic [7:0][6:0] ag_stride0,
  output logic [7:0][6:0] ag_stride1,
  output logic [7:0][6:0] ag_count0,
  output logic [7:0][6:0] ag_count1
);

  logic req_sync;
  logic req_seen;
  logic access;

  // crossing synchronizer
  // req resets to 1 so that a request still high when the core leaves reset is never carried out
  tcpa_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b1;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign access = req_sync & ~req_seen;

  // address decode
  logic select_ctrl;
  logic select_status;
  logic select_mask;
  logic select_xbar0;
  logic select_xbar1;
  logic select_stalls;
  logic select_ag;
  logic select_window;
  logic [2:0] ag_index;
  logic running;
  logic start_pending;
  logic locked;
  logic write;
  logic write_error;
  logic write_ok;

  always_comb begin
    select_ctrl = req_address == 10'h004;
    select_status = req_address == 10'h005;
    select_mask = req_address == 10'h006;
    select_xbar0 = req_address == 10'h008;
    select_xbar1 = req_address == 10'h009;
    select_stalls = req_address == 10'h007;
    select_ag = req_address[11:6] == 6'h01;
    select_window = req_address[11:8] == 4'h8;
    ag_index = req_address[5:3];
    locked = running | start_pending;
    write = access & req_write;
    write_error = write & locked & (select_xbar0 | select_xbar1 | select_ag | select_window);
    write_ok = write & ~write_error;
  end

  // run control
  logic start_request;
  logic stop_request;
  logic start_now;

  always_comb begin
    start_request = write_ok & select_ctrl & req_wdata[0] & ~running;
    stop_request = write_ok & select_ctrl & ~req_wdata[0];
    start_now = (start_request | start_pending) & ~stop_request & ~block_active;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      start_pending <= 1'b0;
      ctl_run <= 1'b0;
      ctl_clear <= 1'b0;
      spine_run <= 1'b0;
      spine_clear <= 1'b0;
    end else begin
      if (stop_request) begin
        running <= 1'b0;
        start_pending <= 1'b0;
      end else if (start_now) begin
        running <= 1'b1;
        start_pending <= 1'b0;
      end else if (start_request) begin
        start_pending <= 1'b1;
      end
      ctl_run <= running;
      ctl_clear <= start_now;
      spine_run <= ctl_run;
      spine_clear <= ctl_clear;
    end
  end

  // status
  logic frame_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else if (frame_error_set) begin
      frame_error <= 1'b1;
    end else if (write_ok && select_status && req_wdata[2]) begin
      frame_error <= 1'b0;
    end
  end

  // stream stall counters
  // a clear and a counted cycle at one edge leave the count at 1, so no refused beat is lost
  logic clear_stalls;
  logic [15:0] input_stalls;
  logic [15:0] result_stalls;

  always_comb begin
    clear_stalls = write_ok & select_stalls;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_stalls <= 16'h0000;
    end else if (clear_stalls) begin
      input_stalls <= {15'h0000, input_stall};
    end else if (input_stall && input_stalls != 16'hFFFF) begin
      input_stalls <= input_stalls + 16'h0001;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_stalls <= 16'h0000;
    end else if (clear_stalls) begin
      result_stalls <= {15'h0000, result_stall};
    end else if (result_stall && result_stalls != 16'hFFFF) begin
      result_stalls <= result_stalls + 16'h0001;
    end
  end

  // configuration registers
  logic [11:0] pe_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pe_mask <= 12'h000;
      xbar_select <= {40{1'b1}};
      for (int b = 0; b < 8; b++) begin
        ag_base[b] <= 7'd0;
        ag_stride0[b] <= 7'd1;
        ag_stride1[b] <= 7'd0;
        ag_count0[b] <= 7'd127;
        ag_count1[b] <= 7'd0;
      end
    end else if (write_ok) begin
      if (select_mask) begin
        pe_mask <= req_wdata[11:0];
      end
      if (select_xbar0) begin
        xbar_select[31:0] <= req_wdata;
      end
      if (select_xbar1) begin
        xbar_select[39:32] <= req_wdata[7:0];
      end
      if (select_ag && !req_address[2]) begin
        ag_base[ag_index] <= req_wdata[6:0];
        ag_stride0[ag_index] <= req_wdata[14:8];
        ag_stride1[ag_index] <= req_wdata[22:16];
      end
      if (select_ag && req_address[2]) begin
        ag_count0[ag_index] <= req_wdata[6:0];
        ag_count1[ag_index] <= req_wdata[14:8];
      end
    end
  end

  // configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= write_ok & select_window;
    end
  end

  always_ff @(posedge clk) begin
    if (write_ok && select_window) begin
      cfg_pe <= pe_mask;
      cfg_addr <= req_address[7:2];
      cfg_data <= req_wdata;
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'h0;
    if (select_ctrl) begin
      read_data[0] = running;
    end
    if (select_status) begin
      read_data[0] = running;
      read_data[1] = start_pending;
      read_data[2] = frame_error;
      read_data[27:16] = status_halt;
    end
    if (select_mask) begin
      read_data[11:0] = pe_mask;
    end
    if (select_xbar0) begin
      read_data = xbar_select[31:0];
    end
    if (select_xbar1) begin
      read_data[7:0] = xbar_select[39:32];
    end
    if (select_stalls) begin
      read_data = {result_stalls, input_stalls};
    end
    if (select_ag && !req_address[2]) begin
      read_data[6:0] = ag_base[ag_index];
      read_data[14:8] = ag_stride0[ag_index];
      read_data[22:16] = ag_stride1[ag_index];
    end
    if (select_ag && req_address[2]) begin
      read_data[6:0] = ag_count0[ag_index];
      read_data[14:8] = ag_count1[ag_index];
    end
  end

  // acknowledge
  // core_up rises only once req is seen low, so a request cut by a core reset is answered with ERROR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      core_up <= 1'b0;
    end else begin
      ack <= req_sync & (ack | access);
      core_up <= core_up | ~req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= read_data;
      ack_error <= write_error;
    end
  end

endmodule
