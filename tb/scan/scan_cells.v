`timescale 1ns/10ps

// The kit's flops switch Q in zero time, so a flop whose clock passes more buffers of the tree than
// its neighbour's would take the neighbour's new value. The shift testbench renames every scan flop
// of its netlist copy to one of these, which add 100 ps from the kit flop's Q to the pin.

module scan_delay_sdfrbpq_1 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
endmodule

module scan_delay_sdfrbpq_2 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
endmodule

module scan_delay_sdfrbp_1 (output Q, Q_N, input CLK, D, RESET_B, SCD, SCE);
  wire q, q_n;
  sg13g2_sdfrbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
  assign #0.1 Q_N = q_n;
endmodule

module scan_delay_sdfrbp_2 (output Q, Q_N, input CLK, D, RESET_B, SCD, SCE);
  wire q, q_n;
  sg13g2_sdfrbp_2 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
  assign #0.1 Q_N = q_n;
endmodule

module scan_delay_sdfbbp_1 (output Q, Q_N, input CLK, D, RESET_B, SET_B, SCD, SCE);
  wire q, q_n;
  sg13g2_sdfbbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(SET_B), .SCD(SCD),
    .SCE(SCE));
  assign #0.1 Q = q;
  assign #0.1 Q_N = q_n;
endmodule
