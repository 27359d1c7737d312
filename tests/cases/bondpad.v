// ============================================================================
// bondpad.v
// Bond pad placeholder for netlist simulation
// ============================================================================

module bondpad_70x70 (pad);
  input pad;
endmodule
