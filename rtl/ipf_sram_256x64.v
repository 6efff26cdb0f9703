// Trigger table macro of one bank and way.
module ipf_sram_256x64 #(
  parameter BANK = 0,
  parameter WAY = 0
) (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  // Floorplan scripts and the memory map find the macro by the trig_b<bank>_w<way> suffix.
  generate
    case (BANK * 2 + WAY)
       0: begin : macro fakeram_256x64 trig_b0_w0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       1: begin : macro fakeram_256x64 trig_b0_w1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       2: begin : macro fakeram_256x64 trig_b1_w0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       3: begin : macro fakeram_256x64 trig_b1_w1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       4: begin : macro fakeram_256x64 trig_b2_w0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       5: begin : macro fakeram_256x64 trig_b2_w1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       6: begin : macro fakeram_256x64 trig_b3_w0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       7: begin : macro fakeram_256x64 trig_b3_w1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       8: begin : macro fakeram_256x64 trig_b4_w0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
       9: begin : macro fakeram_256x64 trig_b4_w1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
      10: begin : macro fakeram_256x64 trig_b5_w0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
      11: begin : macro fakeram_256x64 trig_b5_w1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
      12: begin : macro fakeram_256x64 trig_b6_w0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
      13: begin : macro fakeram_256x64 trig_b6_w1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
      14: begin : macro fakeram_256x64 trig_b7_w0 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
      15: begin : macro fakeram_256x64 trig_b7_w1 (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)); end
    endcase
  endgenerate

endmodule
