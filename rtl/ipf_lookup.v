// Site lookup front end: lane capture, site hash and the trigger bank crossbars.
module ipf_lookup (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,
  input  wire         control_enable,

  // PREDICTOR
  input  wire [3:0]   pred_valid,
  input  wire [255:0] pred_site,

  // FIRMWARE ACCESS
  input  wire         fw_valid,
  input  wire         fw_write,
  input  wire [15:0]  fw_addr,
  output reg          trig_fw_done,
  output wire [63:0]  trig_fw_rdata,

  // TRIGGER BANKS
  output reg  [15:0]  bank_sram_enable,     // bank b, way w at 2b+w
  output reg  [7:0]   bank_sram_write,
  output reg  [63:0]  bank_sram_set,
  output reg  [31:0]  bank_key_lane,        // bank b at 4b+3:4b
  output wire [211:0] lane_key,             // lane i at 53i+52:53i
  output reg  [15:0]  bank_firmware_read,
  input  wire [511:0] bank_firmware_data,
  input  wire [31:0]  bank_result_lane,
  input  wire [79:0]  bank_result_pointer,

  // LANE RESULTS
  output reg  [3:0]   lane_hit,
  output wire [39:0]  lane_pointer,
  output wire [63:0]  lane_asid,
  output wire [167:0] lane_line,

  // STATISTICS
  output reg  [2:0]   stat_lookups,
  output reg  [2:0]   stat_lookup_drops,
  output reg  [2:0]   stat_hits
);

  function automatic [2:0] count_ones;
    input [3:0] bits;
    begin
      count_ones = {2'b0, bits[0]} + {2'b0, bits[1]} + {2'b0, bits[2]} + {2'b0, bits[3]};
    end
  endfunction

  // Grants the first requesting lane at or after the one-hot lane first, modulo 4.
  function automatic [3:0] rotate_grant;
    input [3:0] request;
    input [3:0] first;
    integer index;
    reg [3:0] blocked;
    begin
      for (index = 0; index < 4; index = index + 1) begin
        blocked[index] = (first[(index + 1) % 4] & (request[(index + 1) % 4] | request[(index + 2) % 4] | request[(index + 3) % 4]))
                       | (first[(index + 2) % 4] & (request[(index + 2) % 4] | request[(index + 3) % 4]))
                       | (first[(index + 3) % 4] & request[(index + 3) % 4]);
      end
      rotate_grant = request & ~blocked;
    end
  endfunction

  // LANE INPUT REGISTER
  reg [3:0]   lane_request;
  reg [255:0] lane_site;

  always @(posedge clk) begin
    if (core_reset)
      lane_request <= 4'b0;
    else
      lane_request <= pred_valid;
  end

  always @(posedge clk) begin
    lane_site <= pred_site;
  end

  // LANE PRIORITY
  // An LFSR picks the priority lane instead of a counter, so a conflict in a fetch group that
  // repeats every 2 or 4 cycles does not meet the same priority on every iteration.
  reg [15:0] priority_state;

  always @(posedge clk) begin
    if (core_reset)
      priority_state <= 16'hACE1;
    else
      priority_state <= {priority_state[14:0], priority_state[15] ^ priority_state[13] ^ priority_state[12] ^ priority_state[10]};
  end

  wire [3:0] priority_lane = 4'b0001 << priority_state[1:0];

  // Lookups are ignored while CONTROL.enable is 0.
  wire [3:0] lane_valid = lane_request & {4{control_enable}};

  // SITE HASH
  reg [43:0] site_hash;                     // lane i at 11i+10:11i

  always @* begin : hash_lanes
    integer lane;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      site_hash[11 * lane +: 11] = lane_site[64 * lane + 2 +: 11] ^ lane_site[64 * lane + 13 +: 11] ^ lane_site[64 * lane + 48 +: 11];
    end
  end

  // FIRMWARE BANK CLAIM
  // fw_addr settles a cycle before fw_valid rises, so the bank decode is registered ahead of the claim.
  reg [7:0] firmware_bank_select;

  always @(posedge clk) begin
    firmware_bank_select <= {7'b0, fw_addr[15:12] == 4'h0} << fw_addr[2:0];
  end

  wire [7:0] firmware_bank = firmware_bank_select & {8{fw_valid}};

  // REQUEST CROSSBAR
  // The set index goes straight to the macro pins: the macro's own input register ends cycle 1.
  reg [31:0] bank_grant;
  reg [3:0]  lane_grant;

  always @* begin : request_crossbar
    integer lane;
    integer bank;
    reg [3:0] request;
    reg [3:0] grant;
    reg [7:0] set_select;
    bank_sram_enable = 16'b0;
    bank_sram_write = 8'b0;
    bank_sram_set = 64'b0;
    bank_grant = 32'b0;
    lane_grant = 4'b0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        request[lane] = lane_valid[lane] & (site_hash[11 * lane +: 3] == bank[2:0]);
      end
      grant = rotate_grant(request, priority_lane) & {4{~firmware_bank[bank]}};
      set_select = 8'b0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        set_select = set_select | ({8{grant[lane]}} & site_hash[11 * lane + 3 +: 8]);
      end
      if (firmware_bank[bank]) begin
        bank_sram_enable[2 * bank +: 2] = fw_addr[11] ? 2'b10 : 2'b01;
        bank_sram_write[bank] = fw_write;
        bank_sram_set[8 * bank +: 8] = fw_addr[10:3];
      end else begin
        bank_sram_enable[2 * bank +: 2] = {2{|grant}};
        bank_sram_set[8 * bank +: 8] = set_select;
      end
      bank_grant[4 * bank +: 4] = grant;
      lane_grant = lane_grant | grant;
    end
  end

  // BANK LANE AND FIRMWARE READ SELECT
  always @(posedge clk) begin : bank_select
    integer bank;
    if (core_reset) begin
      bank_key_lane <= 32'b0;
      bank_firmware_read <= 16'b0;
    end else begin
      bank_key_lane <= bank_grant;
      for (bank = 0; bank < 8; bank = bank + 1) begin
        bank_firmware_read[2 * bank +: 2] <= {2{firmware_bank[bank] & ~fw_write}} & {fw_addr[11], ~fw_addr[11]};
      end
    end
  end

  // LANE PIPELINE
  // The compare key leaves the lane register in cycle 2, when the bank needs it, and each bank
  // picks its lane next to its macros.
  reg [3:0] lane_active;                    // lookup granted in cycle 1, compare in cycle 2
  reg [3:0] lane_offered;                   // lookup wanted a bank in cycle 1

  always @(posedge clk) begin
    if (core_reset) begin
      lane_active <= 4'b0;
      lane_offered <= 4'b0;
    end else begin
      lane_active <= lane_grant;
      lane_offered <= lane_valid;
    end
  end

  // RESPONSE CROSSBAR
  // Banks return hit, lane and pointer only, so each lane picks 11 bits out of eight banks.
  reg [3:0]  response_hit;
  reg [39:0] response_pointer;

  always @* begin : response_crossbar
    integer lane;
    integer bank;
    response_hit = 4'b0;
    response_pointer = 40'b0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      for (bank = 0; bank < 8; bank = bank + 1) begin
        response_hit[lane] = response_hit[lane] | bank_result_lane[4 * bank + lane];
        response_pointer[10 * lane +: 10] = response_pointer[10 * lane +: 10] | ({10{bank_result_lane[4 * bank + lane]}} & bank_result_pointer[10 * bank +: 10]);
      end
    end
  end

  always @(posedge clk) begin
    if (core_reset)
      lane_hit <= 4'b0;
    else
      lane_hit <= response_hit;
  end

  genvar lane_index;

  generate
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : lane_stage
      wire hash_clk;
      wire compare_clk;
      wire result_clk;
      reg [59:0] site_compare;              // ASID, VA[47:6] and VA[1:0] during cycle 2
      reg [57:0] site_respond;              // ASID and line VA during cycle 3
      reg [57:0] site_result;
      reg [9:0]  pointer_result;

      ipf_clock_gate hash_gate (
        .clk       (clk),
        .enable    (lane_valid[lane_index] | core_reset),
        .scan_en   (scan_en),
        .gated_clk (hash_clk)
      );

      ipf_clock_gate compare_gate (
        .clk       (clk),
        .enable    (lane_active[lane_index] | core_reset),
        .scan_en   (scan_en),
        .gated_clk (compare_clk)
      );

      ipf_clock_gate result_gate (
        .clk       (clk),
        .enable    (response_hit[lane_index] | core_reset),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
      );

      always @(posedge hash_clk) begin
        site_compare <= {lane_site[64 * lane_index + 6 +: 58], lane_site[64 * lane_index +: 2]};
      end

      always @(posedge compare_clk) begin
        site_respond <= site_compare[59:2];
      end

      always @(posedge result_clk) begin
        site_result <= site_respond;
        pointer_result <= response_pointer[10 * lane_index +: 10];
      end

      assign lane_key[53 * lane_index +: 53] = {site_compare[59:9], site_compare[1:0]};
      assign lane_pointer[10 * lane_index +: 10] = pointer_result;
      assign lane_asid[16 * lane_index +: 16] = site_result[57:42];
      assign lane_line[42 * lane_index +: 42] = site_result[41:0];
    end
  endgenerate

  // FIRMWARE RESPONSE
  // A firmware access reads its macro in the cycle after the claim, and done follows one cycle later.
  reg        firmware_pending;
  reg [63:0] firmware_gather;
  reg [63:0] firmware_data_hold;
  wire       firmware_clk;

  always @* begin : firmware_gather_banks
    integer bank;
    firmware_gather = 64'b0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      firmware_gather = firmware_gather | bank_firmware_data[64 * bank +: 64];
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      firmware_pending <= 1'b0;
      trig_fw_done <= 1'b0;
    end else begin
      firmware_pending <= |firmware_bank;
      trig_fw_done <= firmware_pending;
    end
  end

  ipf_clock_gate firmware_gate (
    .clk       (clk),
    .enable    (firmware_pending | core_reset),
    .scan_en   (scan_en),
    .gated_clk (firmware_clk)
  );

  always @(posedge firmware_clk) begin
    firmware_data_hold <= firmware_gather;
  end

  assign trig_fw_rdata = firmware_data_hold;

  // STATISTICS
  // Lookups and drops are counted from the registered grants to keep the adders off the crossbar path.
  always @(posedge clk) begin
    if (core_reset) begin
      stat_lookups <= 3'd0;
      stat_lookup_drops <= 3'd0;
      stat_hits <= 3'd0;
    end else begin
      stat_lookups <= count_ones(lane_active);
      stat_lookup_drops <= count_ones(lane_offered & ~lane_active);
      stat_hits <= count_ones(response_hit);
    end
  end

endmodule
