// One trigger bank: the two way macros and the record compare beside them.
module ipf_trigger_bank #(
  parameter BANK = 0
) (
  input  wire         clk,
  input  wire         core_reset,

  // MACRO PINS
  input  wire [1:0]   sram_enable,      // one bit per way
  input  wire         sram_write,
  input  wire [7:0]   sram_set,
  input  wire [63:0]  sram_write_data,

  // COMPARE KEY
  input  wire [3:0]   key_lane,         // one-hot lane of the lookup now reading, 0 if none
  input  wire [211:0] lane_key,         // lane i at 53i+52:53i: ASID, VA[47:13], VA[1:0]

  // FIRMWARE READ
  input  wire [1:0]   firmware_read,    // one-hot way of a firmware read now reading
  output wire [63:0]  firmware_data,

  // BANK RESULT
  output reg  [3:0]   result_lane,      // one-hot lane of a hit
  output reg  [9:0]   result_pointer
);

  wire [63:0] record_way0;
  wire [63:0] record_way1;

  // WAY MACROS
  ipf_sram_256x64 #(.BANK(BANK), .WAY(0)) way0 (
    .clk   (clk),
    .ce    (sram_enable[0]),
    .we    (sram_write),
    .addr  (sram_set),
    .wdata (sram_write_data),
    .rdata (record_way0)
  );

  ipf_sram_256x64 #(.BANK(BANK), .WAY(1)) way1 (
    .clk   (clk),
    .ce    (sram_enable[1]),
    .we    (sram_write),
    .addr  (sram_set),
    .wdata (sram_write_data),
    .rdata (record_way1)
  );

  // LANE KEY SELECT
  reg [52:0] key;

  always @* begin : key_select
    integer lane;
    key = 53'b0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      key = key | ({53{key_lane[lane]}} & lane_key[53 * lane +: 53]);
    end
  end

  // WAY COMPARE
  // Record bits 62:10 hold ASID, VA[47:13] and VA[1:0] in the order of the key.
  wire match_way0 = record_way0[63] & (record_way0[62:10] == key);
  wire match_way1 = record_way1[63] & (record_way1[62:10] == key);
  wire hit = match_way0 | match_way1;
  wire [9:0] hit_pointer = match_way0 ? record_way0[9:0] : record_way1[9:0];

  // BANK RESULT REGISTER
  always @(posedge clk) begin
    if (core_reset)
      result_lane <= 4'b0;
    else
      result_lane <= key_lane & {4{hit}};
  end

  always @(posedge clk) begin
    result_pointer <= hit_pointer;
  end

  // FIRMWARE READ DATA
  assign firmware_data = ({64{firmware_read[0]}} & record_way0) | ({64{firmware_read[1]}} & record_way1);

endmodule
