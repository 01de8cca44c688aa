// link reset synchronizer cells, as ECO 2's metal change on release 1.2 names them
module hpt_reset_sweep_cells (
  output wire meta_clk,
  output wire meta_q,
  output wire held_clk,
  output wire held_q,
  output wire sync_n
);

  // Every flop's register value is the complement of its QN.
  assign meta_clk = hpt_reset_sweep_tb.block.\u_reset.u_ing_reset.meta$_DFF_PN0_ .CLK;
  assign meta_q = ~hpt_reset_sweep_tb.block.\u_reset.u_ing_reset.meta$_DFF_PN0_ .QN;
  assign held_clk = hpt_reset_sweep_tb.block.\u_reset.u_ing_reset.held$_DFF_PN0_ .CLK;
  assign held_q = ~hpt_reset_sweep_tb.block.\u_reset.u_ing_reset.held$_DFF_PN0_ .QN;
  assign sync_n = hpt_reset_sweep_tb.block.\u_reset.u_ing_reset._07_ .Y;

endmodule
