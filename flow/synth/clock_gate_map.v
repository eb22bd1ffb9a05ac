// ============================================================================
// clock_gate_map.v
// Clock gate wrapper mapped onto the kit ICG
// ============================================================================

(* techmap_celltype = "mtt_clock_gate" *)
module map_mtt_clock_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
