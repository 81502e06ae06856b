module icg_latch_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// every drive and threshold flavour of the kit's clock gate, since the clock
// tree and repair may resize or swap them
`define ICG_CELL(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK)); \
endmodule

`ICG_CELL(ICGx1_ASAP7_75t_R)
`ICG_CELL(ICGx2_ASAP7_75t_R)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_R)
`ICG_CELL(ICGx3_ASAP7_75t_R)
`ICG_CELL(ICGx4_ASAP7_75t_R)
`ICG_CELL(ICGx4DC_ASAP7_75t_R)
`ICG_CELL(ICGx5_ASAP7_75t_R)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_R)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_R)
`ICG_CELL(ICGx8DC_ASAP7_75t_R)

`ICG_CELL(ICGx1_ASAP7_75t_L)
`ICG_CELL(ICGx2_ASAP7_75t_L)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx3_ASAP7_75t_L)
`ICG_CELL(ICGx4_ASAP7_75t_L)
`ICG_CELL(ICGx4DC_ASAP7_75t_L)
`ICG_CELL(ICGx5_ASAP7_75t_L)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_L)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx8DC_ASAP7_75t_L)

`ICG_CELL(ICGx1_ASAP7_75t_SL)
`ICG_CELL(ICGx2_ASAP7_75t_SL)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_SL)
`ICG_CELL(ICGx3_ASAP7_75t_SL)
`ICG_CELL(ICGx4_ASAP7_75t_SL)
`ICG_CELL(ICGx4DC_ASAP7_75t_SL)
`ICG_CELL(ICGx5_ASAP7_75t_SL)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_SL)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_SL)
`ICG_CELL(ICGx8DC_ASAP7_75t_SL)
