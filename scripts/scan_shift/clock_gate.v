// Clock gate of the kit's ICG cells, which read_liberty leaves out: the enable
// latch is open while CLK is low. cell_models.tcl copies it under each cell name.
module CELL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
