// Descriptor table macro of one bank and half.
module ipf_sram_128x64 #(
  parameter BANK = 0,
  parameter HALF = 0
) (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [6:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  // Floorplan scripts and the memory map find the macro by the desc_b<bank>_h<half> suffix.
  generate
    case (BANK * 2 + HALF)
       0: begin : macro fakeram7_128x64 desc_b0_h0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       1: begin : macro fakeram7_128x64 desc_b0_h1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       2: begin : macro fakeram7_128x64 desc_b1_h0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       3: begin : macro fakeram7_128x64 desc_b1_h1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       4: begin : macro fakeram7_128x64 desc_b2_h0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       5: begin : macro fakeram7_128x64 desc_b2_h1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       6: begin : macro fakeram7_128x64 desc_b3_h0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       7: begin : macro fakeram7_128x64 desc_b3_h1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       8: begin : macro fakeram7_128x64 desc_b4_h0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       9: begin : macro fakeram7_128x64 desc_b4_h1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
      10: begin : macro fakeram7_128x64 desc_b5_h0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
      11: begin : macro fakeram7_128x64 desc_b5_h1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
      12: begin : macro fakeram7_128x64 desc_b6_h0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
      13: begin : macro fakeram7_128x64 desc_b6_h1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
      14: begin : macro fakeram7_128x64 desc_b7_h0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
      15: begin : macro fakeram7_128x64 desc_b7_h1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
    endcase
  endgenerate

endmodule
