// ============================================================================
// fakeram_models.v
// Behavioural SRAM models for the netlist simulations
// ============================================================================

`timescale 1ns/1ps

// The kit's models do not compile in Icarus, and their write ORs the new word
// into the old one, which keeps a word that starts at X at X. These models store
// the new word, hold the read data while ce_in is low, and spoil the whole
// array on an unknown enable or address. Read data changes 10 ps after the
// edge, as the flops of the run-time kit models do, to avoid races with the
// zero-delay clock tree.

module netsim_sram (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  parameter BITS  = 128;
  parameter WORDS = 256;

  input              clk;
  input              ce_in;
  input              we_in;
  input  [7:0]       addr_in;
  input  [BITS-1:0]  wd_in;
  output [BITS-1:0]  rd_out;

  reg    [BITS-1:0]  memory [0:WORDS-1];
  reg    [BITS-1:0]  read_data;
  integer            word;

  assign #0.01 rd_out = read_data;

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
        for (word = 0; word < WORDS; word = word + 1) begin
          memory[word] = {BITS{1'bx}};
        end
        read_data = {BITS{1'bx}};
      end else begin
        read_data = memory[addr_in];
        if (we_in) begin
          memory[addr_in] = wd_in;
        end
      end
    end
  end

endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);

  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;

  netsim_sram #(.BITS(128)) array (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);

  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;

  netsim_sram #(.BITS(64)) array (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
