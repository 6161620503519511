module tcpa_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync_q <= meta;
    end
  end

  // held inactive in scan mode so that shift and capture never reset the chains
  assign rst_n_out = scan_mode ? 1'b1 : sync_q;

endmodule
