// ============================================================================
// reset_x_tb.v
// Control outputs through reset from an unknown state
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

`include "netsim_ports.vh"
`include "reset_x_outputs.vh"

  // Sampling starts after four fabric and eight core edges in reset, which
  // covers each domain's two synchronizer stages and the two-stage crossing
  // of the other domain's reset. Neither time falls on a clock edge.
  localparam real    CORE_HALF   = 0.588;
  localparam real    FABRIC_HALF = 1.25;
  localparam real    HELD_FROM   = 10.2;
  localparam real    RELEASE     = 31.0;
  localparam integer IDLE_CYCLES = 1000;

  reg                 in_reset;
  reg                 checking;
  reg [CONTROLS-1:0]  held_value;
  reg [DATA_BITS-1:0] held_data;
  integer             held_bad  [0:CONTROLS-1];
  integer             after_bad [0:CONTROLS-1];
  real                first_bad [0:CONTROLS-1];
  integer             held_samples;
  integer             after_samples;
  integer             index;
  integer             sample_index;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_HALF) clk_core = ~clk_core;

  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;

  // ==========================================================================
  // Reset from power-on, release, then idle
  // ==========================================================================

  initial begin
    idle_inputs;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    clk_core     = 1'b0;
    clk_fabric   = 1'b0;
    in_reset     = 1'b1;
    checking     = 1'b0;

    held_samples  = 0;
    after_samples = 0;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      held_bad[index]  = 0;
      after_bad[index] = 0;
      first_bad[index] = -1.0;
    end

    #(HELD_FROM);
    checking = 1'b1;

    #(RELEASE - HELD_FROM);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    in_reset     = 1'b0;

    repeat (IDLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);

    for (index = 0; index < CONTROLS; index = index + 1) begin
      $display("reset_x: output %0d held %b held_bad %0d final %b after_bad %0d first %0.3f",
               index, held_value[index], held_bad[index], controls[index], after_bad[index], first_bad[index]);
    end
    $display("reset_x: timing held_from %0.3f release %0.3f idle %0d", HELD_FROM, RELEASE, IDLE_CYCLES);
    $display("reset_x: samples held %0d after %0d", held_samples, after_samples);
    $display("reset_x: data held %b final %b", held_data, data_outputs);
    $display("reset_x: done");
    $finish;
  end

  // ==========================================================================
  // Samples at every falling edge of either clock
  // ==========================================================================

  always @(negedge clk_core or negedge clk_fabric) begin
    if (checking) begin
      for (sample_index = 0; sample_index < CONTROLS; sample_index = sample_index + 1) begin
        if (controls[sample_index] !== 1'b0 && controls[sample_index] !== 1'b1) begin
          if (in_reset) held_bad[sample_index] = held_bad[sample_index] + 1;
          else          after_bad[sample_index] = after_bad[sample_index] + 1;
          if (first_bad[sample_index] < 0.0) first_bad[sample_index] = $realtime;
        end
      end
      if (in_reset) begin
        held_value   = controls;
        held_data    = data_outputs;
        held_samples = held_samples + 1;
      end else begin
        after_samples = after_samples + 1;
      end
    end
  end

endmodule
