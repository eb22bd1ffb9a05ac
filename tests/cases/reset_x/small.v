// ============================================================================
// small.v
// Reset netlist that reset_x.py must pass
// ============================================================================

module warmouth_mtt (clk_core, clk_fabric, rst_core_n, rst_fabric_n, test_mode, scan_en, req_valid, req_ready,
                     run_valid, run_ready, run_tag, hrd_req_valid, hrd_rsp_ready, ahb_hreadyout, ahb_hresp);

  input        clk_core;
  input        clk_fabric;
  input        rst_core_n;
  input        rst_fabric_n;
  input        test_mode;
  input        scan_en;
  input        req_valid;
  output       req_ready;
  output       run_valid;
  input        run_ready;
  output [1:0] run_tag;
  output       hrd_req_valid;
  output       hrd_rsp_ready;
  output       ahb_hreadyout;
  output       ahb_hresp;

  wire one;
  wire both_n;
  wire core_stage1_inverted;
  wire core_stage1_n;
  wire rst_core;
  wire core_run;
  wire fabric_stage1_inverted;
  wire fabric_stage1_n;
  wire rst_fabric;
  wire fabric_run;
  wire request;
  wire hrd_enable;
  wire hrd_clk;
  wire hresp_next;
  wire req_ready_n;
  wire run_valid_n;
  wire hrd_req_valid_n;
  wire hrd_rsp_ready_n;
  wire ahb_hreadyout_n;
  wire ahb_hresp_n;
  wire tag0_n;
  wire tag1_n;

  // reset synchronizers
  TIEHIx1_ASAP7_75t_R     one_tie            (.H(one));
  OR2x2_ASAP7_75t_R       both_or            (.A(rst_core_n), .B(rst_fabric_n), .Y(both_n));
  DFFASRHQNx1_ASAP7_75t_R core_stage1_reg    (.CLK(clk_core), .D(rst_core_n), .RESETN(both_n), .SETN(one), .QN(core_stage1_inverted));
  INVx1_ASAP7_75t_R       core_stage1_inv    (.A(core_stage1_inverted), .Y(core_stage1_n));
  DFFASRHQNx1_ASAP7_75t_R core_stage2_reg    (.CLK(clk_core), .D(core_stage1_n), .RESETN(both_n), .SETN(one), .QN(rst_core));
  INVx1_ASAP7_75t_R       core_run_inv       (.A(rst_core), .Y(core_run));
  DFFASRHQNx1_ASAP7_75t_R fabric_stage1_reg  (.CLK(clk_fabric), .D(rst_fabric_n), .RESETN(both_n), .SETN(one), .QN(fabric_stage1_inverted));
  INVx1_ASAP7_75t_R       fabric_stage1_inv  (.A(fabric_stage1_inverted), .Y(fabric_stage1_n));
  DFFASRHQNx1_ASAP7_75t_R fabric_stage2_reg  (.CLK(clk_fabric), .D(fabric_stage1_n), .RESETN(both_n), .SETN(one), .QN(rst_fabric));
  INVx1_ASAP7_75t_R       fabric_run_inv     (.A(rst_fabric), .Y(fabric_run));

  // core outputs, one behind a clock gate whose enable includes the reset
  AND2x2_ASAP7_75t_R  request_and        (.A(core_run), .B(req_valid), .Y(request));
  OR2x2_ASAP7_75t_R   hrd_enable_or      (.A(rst_core), .B(req_valid), .Y(hrd_enable));
  ICGx1_ASAP7_75t_R   hrd_gate           (.CLK(clk_core), .ENA(hrd_enable), .SE(scan_en), .GCLK(hrd_clk));
  SDFHx1_ASAP7_75t_R  req_ready_reg      (.CLK(clk_core), .D(core_run), .SE(scan_en), .SI(core_run), .QN(req_ready_n));
  SDFHx1_ASAP7_75t_R  run_valid_reg      (.CLK(clk_core), .D(request), .SE(scan_en), .SI(request), .QN(run_valid_n));
  SDFHx1_ASAP7_75t_R  hrd_req_valid_reg  (.CLK(hrd_clk), .D(request), .SE(scan_en), .SI(request), .QN(hrd_req_valid_n));
  SDFHx1_ASAP7_75t_R  hrd_rsp_ready_reg  (.CLK(clk_core), .D(core_run), .SE(scan_en), .SI(core_run), .QN(hrd_rsp_ready_n));
  INVx1_ASAP7_75t_R   req_ready_inv      (.A(req_ready_n), .Y(req_ready));
  INVx1_ASAP7_75t_R   run_valid_inv      (.A(run_valid_n), .Y(run_valid));
  INVx1_ASAP7_75t_R   hrd_req_valid_inv  (.A(hrd_req_valid_n), .Y(hrd_req_valid));
  INVx1_ASAP7_75t_R   hrd_rsp_ready_inv  (.A(hrd_rsp_ready_n), .Y(hrd_rsp_ready));

  // payload without reset, reported but not checked
  SDFHx1_ASAP7_75t_R  tag0_reg           (.CLK(clk_core), .D(run_tag[0]), .SE(scan_en), .SI(run_tag[0]), .QN(tag0_n));
  SDFHx1_ASAP7_75t_R  tag1_reg           (.CLK(clk_core), .D(run_tag[1]), .SE(scan_en), .SI(run_tag[1]), .QN(tag1_n));
  INVx1_ASAP7_75t_R   tag0_inv           (.A(tag0_n), .Y(run_tag[0]));
  INVx1_ASAP7_75t_R   tag1_inv           (.A(tag1_n), .Y(run_tag[1]));

  // fabric outputs
  AND2x2_ASAP7_75t_R  hresp_and          (.A(fabric_run), .B(scan_en), .Y(hresp_next));
  SDFHx1_ASAP7_75t_R  ahb_hreadyout_reg  (.CLK(clk_fabric), .D(one), .SE(scan_en), .SI(one), .QN(ahb_hreadyout_n));
  SDFHx1_ASAP7_75t_R  ahb_hresp_reg      (.CLK(clk_fabric), .D(hresp_next), .SE(scan_en), .SI(hresp_next), .QN(ahb_hresp_n));
  INVx1_ASAP7_75t_R   ahb_hreadyout_inv  (.A(ahb_hreadyout_n), .Y(ahb_hreadyout));
  INVx1_ASAP7_75t_R   ahb_hresp_inv      (.A(ahb_hresp_n), .Y(ahb_hresp));

endmodule
