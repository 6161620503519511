module tcpa_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  // htrans[0] only separates SEQ from NONSEQ and BUSY from IDLE, which are handled alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        req,
  output logic [11:2] req_address,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_up
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  state_t state;

  logic ack_sync;
  logic core_up_sync;

  // crossing synchronizers
  // ack resets to 1 so that after an hclk reset no request is issued until the core side is seen idle
  tcpa_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_sync)
  );

  tcpa_sync #(.RESET_VALUE(1'b0)) u_core_up_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_up),
    .q     (core_up_sync)
  );

  // address phase decode
  logic transfer;
  logic is_hstatus;
  logic is_window;
  logic is_core_register;
  logic static_error;

  always_comb begin
    transfer = hsel & hready & htrans[1];
    is_hstatus = haddr[11:2] == 10'h000;
    is_window = haddr[11:8] == 4'h8;
    is_core_register = (haddr[11:2] == 10'h004)
                     | (haddr[11:2] == 10'h005)
                     | (haddr[11:2] == 10'h006)
                     | (haddr[11:2] == 10'h007)
                     | (haddr[11:2] == 10'h008)
                     | (haddr[11:2] == 10'h009)
                     | (haddr[11:6] == 6'h01);
    static_error = (hsize != 3'b010)
                 | (haddr[1:0] != 2'b00)
                 | ~(is_hstatus | is_window | is_core_register)
                 | (is_window & ~hwrite)
                 | (is_hstatus & hwrite);
  end

  // transfer control
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      req <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'h0;
    end else begin
      case (state)
        STATE_IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (transfer) begin
            if (static_error) begin
              hreadyout <= 1'b0;
              hresp <= 1'b1;
              state <= STATE_ERROR;
            end else if (is_hstatus) begin
              hrdata <= {31'h0, core_up_sync};
            end else begin
              hreadyout <= 1'b0;
              if (hwrite) begin
                state <= STATE_DATA;
              end else begin
                state <= STATE_ISSUE;
              end
            end
          end
        end

        STATE_DATA: begin
          state <= STATE_ISSUE;
        end

        // the core-up flag is judged only once ack_sync shows a real sample, because both
        // synchronizers leave reset together
        STATE_ISSUE: begin
          if (!ack_sync) begin
            if (core_up_sync) begin
              req <= 1'b1;
              state <= STATE_WAIT;
            end else begin
              hresp <= 1'b1;
              state <= STATE_ERROR;
            end
          end
        end

        // a core reset holds core_up low until req falls, so a cut request always ends here with ERROR
        STATE_WAIT: begin
          if (ack_sync) begin
            req <= 1'b0;
            hrdata <= ack_rdata;
            if (ack_error) begin
              hresp <= 1'b1;
              state <= STATE_ERROR;
            end else begin
              hreadyout <= 1'b1;
              state <= STATE_IDLE;
            end
          end else if (!core_up_sync) begin
            req <= 1'b0;
            hresp <= 1'b1;
            state <= STATE_ERROR;
          end
        end

        STATE_ERROR: begin
          hreadyout <= 1'b1;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // holding registers
  // The address phase is kept on the AHB side until the request is raised. The registers that the core
  // reads are loaded only at the edge where req rises, out of reset and with the synchronized
  // acknowledge low, so nothing changes them while a request that an AHB reset cut may still reach
  // the core. The write data is taken from the bus at that edge: the transfer is in its data phase with
  // wait states, in which the master holds it. None of them is reset, so a reset of either domain never
  // changes what the other side may still be sampling.
  logic [11:2] phase_address;
  logic        phase_write;
  logic        issue;

  always_comb begin
    issue = (state == STATE_ISSUE) & ~ack_sync & core_up_sync;
  end

  always_ff @(posedge hclk) begin
    if (state == STATE_IDLE && transfer) begin
      phase_address <= haddr[11:2];
      phase_write <= hwrite;
    end
    if (issue) begin
      req_address <= phase_address;
      req_write <= phase_write;
      if (phase_write) begin
        req_wdata <= hwdata;
      end
    end
  end

endmodule
