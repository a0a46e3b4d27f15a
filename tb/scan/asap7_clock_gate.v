// ASAP7 clock gate models

// Liberty gives these cells as a state table, which read_liberty leaves out.
// The enable is latched while CLK is low, as in the kit's own model.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
  reg enable;

  always @*
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
