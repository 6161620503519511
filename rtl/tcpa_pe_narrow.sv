module tcpa_pe_narrow (
  input  logic [31:0] acc,
  input  logic [4:0] shift,
  output logic [15:0] result
);

  logic [32:0] scaled;
  logic [16:0] rounded;
  logic overflow;

  // shift 2*acc right by s, then halve rounding up. this equals (acc + 2^(s-1)) >>> s
  // for every s including 0, and leaves only a 17-bit increment after the shifter
  // instead of a 33-bit add before it
  assign scaled = $signed({acc, 1'b0}) >>> shift;
  assign rounded = {scaled[16], scaled[16:1]} + {16'd0, scaled[0]};

  // saturate
  assign overflow = ((scaled[32:16] != {17{1'b0}}) && (scaled[32:16] != {17{1'b1}}))
                 || (rounded[16] != rounded[15]);

  assign result = !overflow ? rounded[15:0] : (scaled[32] ? 16'h8000 : 16'h7fff);

endmodule
