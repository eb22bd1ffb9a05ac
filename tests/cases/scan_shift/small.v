// ============================================================================
// small.v
// Sixteen short scan chains that scan_shift.py must pass
// ============================================================================

module warmouth_mtt (clk_core, clk_fabric, rst_core_n, rst_fabric_n, test_mode, scan_en, scan_in, scan_out);

  input         clk_core;
  input         clk_fabric;
  input         rst_core_n;
  input         rst_fabric_n;
  input         test_mode;
  input         scan_en;
  input  [15:0] scan_in;
  output [15:0] scan_out;

  wire core_clk;
  wire fabric_clk;
  wire gated_clk;
  wire gate_enable;
  wire se;
  wire data;

  // clocks, scan enable and functional data
  BUFx4_ASAP7_75t_R   clk_core_buf    (.A(clk_core), .Y(core_clk));
  BUFx4_ASAP7_75t_R   clk_fabric_buf  (.A(clk_fabric), .Y(fabric_clk));
  TIELOx1_ASAP7_75t_R gate_enable_tie (.L(gate_enable));
  BUFx2_ASAP7_75t_R   scan_en_buf     (.A(scan_en), .Y(se));
  ICGx1_ASAP7_75t_R   \u_front/gate   (.CLK(core_clk), .ENA(gate_enable), .SE(se), .GCLK(gated_clk));
  INVx1_ASAP7_75t_R   data_inv        (.A(test_mode), .Y(data));

  // chain 0, middle flop behind the clock gate
  SDFHx1_ASAP7_75t_R \u_front/data[0]_reg  (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[0]), .QN(\u_front/data_n[0] ));
  SDFHx1_ASAP7_75t_R \u_front/data[1]_reg  (.CLK(gated_clk), .D(data), .SE(se), .SI(\u_front/data_n[0] ), .QN(\u_front/data_n[1] ));
  SDFHx1_ASAP7_75t_L \u_front/data[2]_reg  (.CLK(core_clk), .D(data), .SE(se), .SI(\u_front/data_n[1] ), .QN(scan_out[0]));

  // chain 1, hold buffer between the flops and an inverter to the port
  SDFHx1_ASAP7_75t_R \u_order/a_reg  (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[1]), .QN(\u_order/a_n ));
  HB1xp67_ASAP7_75t_R \u_order/hold  (.A(\u_order/a_n ), .Y(\u_order/a_held ));
  SDFHx2_ASAP7_75t_SL \u_order/b_reg  (.CLK(core_clk), .D(data), .SE(se), .SI(\u_order/a_held ), .QN(\u_order/b_n ));
  INVx1_ASAP7_75t_R  \u_order/out_inv  (.A(\u_order/b_n ), .Y(scan_out[1]));

  // chains 2 to 14, one flop each
  SDFHx1_ASAP7_75t_R \u_core/flop2_reg   (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R \u_core/flop3_reg   (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R \u_core/flop4_reg   (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R \u_core/flop5_reg   (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R \u_core/flop6_reg   (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R \u_core/flop7_reg   (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R \u_core/flop8_reg   (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R \u_core/flop9_reg   (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R \u_core/flop10_reg  (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R \u_core/flop11_reg  (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R \u_core/flop12_reg  (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R \u_core/flop13_reg  (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R \u_core/flop14_reg  (.CLK(core_clk), .D(data), .SE(se), .SI(scan_in[14]), .QN(scan_out[14]));

  // chain 15 on clk_fabric
  SDFHx1_ASAP7_75t_R \u_regs/a_reg  (.CLK(fabric_clk), .D(data), .SE(se), .SI(scan_in[15]), .QN(\u_regs/a_n ));
  SDFHx1_ASAP7_75t_R \u_regs/b_reg  (.CLK(fabric_clk), .D(data), .SE(se), .SI(\u_regs/a_n ), .QN(scan_out[15]));

endmodule
