`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 7.407;
  localparam real HCLK_PERIOD = 10.0;
  localparam real RESET_START = 5.0;
  localparam real CORE_RELEASE = 155.3;
  localparam real AHB_RELEASE = 207.9;
  localparam CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic [7:0]  scan_out;

  // the only slave on its bus, so hready follows hreadyout, held at 1 while that is unknown
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  tcpa_top dut (
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .s_axis_tdata  (s_axis_tdata),
    .m_axis_tdata  (m_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // asynchronous clocks, started out of phase
  initial begin
    #1.3;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #4.1;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // resets asserted together and released apart, off both clock edges
  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(CORE_RELEASE - RESET_START);
    rst_n = 1'b1;
    #(AHB_RELEASE - CORE_RELEASE);
    hresetn = 1'b1;
  end

  // control outputs
  // Checking starts two hclk periods into reset, because the outputs must already hold their reset values.
  logic checking = 1'b0;
  integer control_errors = 0;
  real control_first [5];
  real control_last [5];

  initial begin
    for (int i = 0; i < 5; i++) begin
      control_first[i] = -1.0;
      control_last[i] = -1.0;
    end
  end

  task automatic check_control(input integer index, input string name, input logic value);
    if (checking && value !== 1'b0 && value !== 1'b1) begin
      if (control_first[index] < 0.0) begin
        $display("four-state: %0s is %b at %0.3f ns", name, value, $realtime);
        control_first[index] = $realtime;
      end
      control_last[index] = $realtime;
      control_errors++;
    end
  endtask

  // every change, and every edge of the output's own clock for values that stay unknown
  always @(ahb_hreadyout or checking) check_control(0, "ahb_hreadyout", ahb_hreadyout);
  always @(ahb_hresp or checking) check_control(1, "ahb_hresp", ahb_hresp);
  always @(s_axis_tready or checking) check_control(2, "s_axis_tready", s_axis_tready);
  always @(m_axis_tvalid or checking) check_control(3, "m_axis_tvalid", m_axis_tvalid);
  always @(m_axis_tlast or checking) check_control(4, "m_axis_tlast", m_axis_tlast);

  always @(posedge hclk) begin
    check_control(0, "ahb_hreadyout", ahb_hreadyout);
    check_control(1, "ahb_hresp", ahb_hresp);
  end

  always @(posedge clk) begin
    check_control(2, "s_axis_tready", s_axis_tready);
    check_control(3, "m_axis_tvalid", m_axis_tvalid);
    check_control(4, "m_axis_tlast", m_axis_tlast);
  end

  // other outputs, sampled on their own clock
  real  hrdata_first = -1.0, hrdata_last = -1.0;
  real  tdata_first = -1.0, tdata_last = -1.0;
  real  scan_first = -1.0, scan_last = -1.0;

  always @(posedge hclk) begin
    if (checking && $isunknown(ahb_hrdata)) begin
      if (hrdata_first < 0.0)
        hrdata_first = $realtime;
      hrdata_last = $realtime;
    end
  end

  always @(posedge clk) begin
    if (checking && $isunknown(m_axis_tdata)) begin
      if (tdata_first < 0.0)
        tdata_first = $realtime;
      tdata_last = $realtime;
    end
    if (checking && $isunknown(scan_out)) begin
      if (scan_first < 0.0)
        scan_first = $realtime;
      scan_last = $realtime;
    end
  end

  // one AHB transfer, address phase then data phase
  integer ahb_errors = 0;
  logic [31:0] read_data;
  logic read_error;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    integer waited;
    @(posedge hclk);
    #1.0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < 100);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'h0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 100);
    read_data = ahb_hrdata;
    read_error = ahb_hresp;
    if (waited >= 100) begin
      $display("four-state: AHB %s of 0x%03h did not complete", write ? "write" : "read", address);
      ahb_errors++;
    end
    #1.0;
    ahb_hwdata = 32'h0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    transfer(1'b0, address, 32'h0);
    $display("AHB read of 0x%03h: %0s, 0x%08h", address, read_error ? "ERROR" : "OKAY", read_data);
    if (read_error !== 1'b0 || read_data !== expected) begin
      $display("four-state: AHB read of 0x%03h gave %b, 0x%08h, expected OKAY, 0x%08h", address, read_error,
               read_data, expected);
      ahb_errors++;
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic error);
    transfer(1'b1, address, data);
    $display("AHB write of 0x%08h to 0x%03h: %0s", data, address, read_error ? "ERROR" : "OKAY");
    if (read_error !== error) begin
      $display("four-state: AHB write to 0x%03h gave hresp %b, expected %b", address, read_error, error);
      ahb_errors++;
    end
  endtask

  initial begin
    integer polls;

    #(RESET_START + 2 * HCLK_PERIOD);
    checking = 1'b1;
    #(AHB_RELEASE - RESET_START - 2 * HCLK_PERIOD);
    $display("resets asserted at %0.3f ns, rst_n released at %0.3f ns, hresetn at %0.3f ns", RESET_START,
             CORE_RELEASE, AHB_RELEASE);

    // accesses while idle: HSTATUS until the core is seen up, then core registers across the crossing
    repeat (4) @(posedge hclk);
    polls = 0;
    do begin
      transfer(1'b0, 12'h000, 32'h0);
      polls++;
    end while (read_data !== 32'h1 && polls < 20);
    $display("AHB read of 0x000: HSTATUS 0x%08h after %0d reads", read_data, polls);
    if (read_data !== 32'h1) begin
      $display("four-state: HSTATUS never read 1");
      ahb_errors++;
    end
    expect_read(12'h024, 32'h0000_00ff);
    expect_read(12'h044, 32'h0000_007f);
    expect_write(12'h018, 32'h0000_0a5c, 1'b0);
    expect_read(12'h018, 32'h0000_0a5c);
    expect_write(12'h000, 32'h0000_0001, 1'b1);
    expect_write(12'h018, 32'h0000_0000, 1'b0);

    repeat (CHECK_CYCLES) @(posedge clk);
    $display("outputs checked from %0.3f ns to %0.3f ns, %0d cycles of clk after rst_n release",
             RESET_START + 2 * HCLK_PERIOD, $realtime, $rtoi(($realtime - CORE_RELEASE) / CLK_PERIOD));
    report("ahb_hreadyout", control_first[0], control_last[0]);
    report("ahb_hresp", control_first[1], control_last[1]);
    report("s_axis_tready", control_first[2], control_last[2]);
    report("m_axis_tvalid", control_first[3], control_last[3]);
    report("m_axis_tlast", control_first[4], control_last[4]);
    report("ahb_hrdata", hrdata_first, hrdata_last);
    report("m_axis_tdata", tdata_first, tdata_last);
    report("scan_out", scan_first, scan_last);
    $display("four-state: %0d unknown control values, %0d AHB errors, %0s", control_errors, ahb_errors,
             control_errors == 0 && ahb_errors == 0 ? "pass" : "FAIL");
    $finish;
  end

  task automatic report(input string name, input real first, input real last);
    if (first < 0.0)
      $display("%0s: known throughout", name);
    else
      $display("%0s: unknown from %0.3f ns to %0.3f ns", name, first, last);
  endtask

endmodule
