// directional models of the kit's pad cells for Verilator, which cannot drive an input port through
// the kit's inout pad models
module sg13g2_IOPadIn (input wire pad, output wire p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
