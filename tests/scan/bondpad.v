// Simulation stand-in for the kit's bond pad, a layout cell without logic
module bondpad_70x70 (
  input wire pad
);
endmodule
