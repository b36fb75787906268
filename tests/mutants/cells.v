// kit cells as the proofs read them
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut4mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadAnalog (inout pad, inout padres);
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

// the enable is latched while the clock is low
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_tielo (output L_LO);
  assign L_LO = 1'b0;
endmodule

module sg13g2_tiehi (output L_HI);
  assign L_HI = 1'b1;
endmodule

module sg13g2_buf_1 (input A, output X);
  assign X = A;
endmodule

module tdmon (inout mon_vdd, inout mon_out, inout mon_vss);
endmodule
