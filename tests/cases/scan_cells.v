// ============================================================================
// scan_cells.v
// Clock gate and pad models for netlist simulation
// ============================================================================

`timescale 1ns/1ps

// ---------------------------------------------------------------- clock gates
module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input  CLK;
  input  GATE;
  output GCLK;

  reg enable_latch;

  always @(CLK or GATE)
    if (!CLK) enable_latch = GATE;

  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule

// ---------------------------------------------------------------- signal pads
module sg13g2_IOPadIn (pad, p2c);
  input  pad;
  output p2c;

  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (pad, c2p);
  output pad;
  input  c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (pad, c2p);
  output pad;
  input  c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (pad, c2p);
  output pad;
  input  c2p;

  assign pad = c2p;
endmodule

// The analog pads carry no digital signal, so the pad and its resistor pin
// are left unjoined to keep Verilator free of a two-way assignment.
module sg13g2_IOPadAnalog (pad, padres);
  inout pad;
  inout padres;
endmodule

// ---------------------------------------------------------------- supply pads and pad ring fill
module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_Corner ();
endmodule

module sg13g2_Filler200 ();
endmodule

module sg13g2_Filler400 ();
endmodule

module sg13g2_Filler1000 ();
endmodule

module sg13g2_Filler2000 ();
endmodule

module sg13g2_Filler4000 ();
endmodule

module sg13g2_Filler10000 ();
endmodule
