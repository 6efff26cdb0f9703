// Descriptor table: bank select, eight banks of two half macros and the bank mux.
module ipf_desc_table (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         scan_en,

  // LANE RESULTS
  input  wire [3:0]   lane_hit,
  input  wire [39:0]  lane_pointer,
  input  wire [63:0]  lane_asid,
  input  wire [167:0] lane_line,

  // FIRMWARE ACCESS
  input  wire         fw_valid,
  input  wire         fw_write,
  input  wire [15:0]  fw_addr,
  input  wire [127:0] fw_wdata,
  output reg          desc_fw_done,
  output wire [63:0]  desc_fw_rdata,

  // BURSTS
  output reg  [3:0]   burst_valid,
  output wire [39:0]  burst_pointer,
  output wire [63:0]  burst_asid,
  output wire [167:0] burst_line,
  output wire [511:0] burst_desc,
  output reg  [1:0]   burst_first_lane,

  // DUPLICATE PROBE
  output wire [39:0]  probe_pointer,
  input  wire [3:0]   probe_live,

  // STATISTICS
  output reg  [2:0]   stat_desc_drops,
  output reg  [2:0]   stat_duplicate_drops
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

  // LANE PRIORITY
  // Runs in step with the lookup's LFSR, since both leave reset together.
  reg [15:0] priority_state;

  always @(posedge clk) begin
    if (core_reset)
      priority_state <= 16'hACE1;
    else
      priority_state <= {priority_state[14:0], priority_state[15] ^ priority_state[13] ^ priority_state[12] ^ priority_state[10]};
  end

  wire [3:0] priority_lane = 4'b0001 << priority_state[1:0];

  // FIRMWARE BANK CLAIM
  // fw_addr settles a cycle before fw_valid rises, so the bank decode is registered ahead of the
  // claim. Only half 1 writes arrive here, and they carry both halves.
  reg [7:0] firmware_bank_select;

  always @(posedge clk) begin
    firmware_bank_select <= {7'b0, fw_addr[15:11] == 5'b00010} << fw_addr[3:1];
  end

  wire [7:0] firmware_bank = firmware_bank_select & {8{fw_valid}};

  // BANK SELECT
  // The row goes straight to the macro pins: the macro's own input register ends cycle 4.
  reg [15:0] sram_enable;                   // bank b, half h at 2b+h
  reg [7:0]  sram_write;
  reg [55:0] sram_row;
  reg [3:0]  lane_grant;

  always @* begin : bank_select
    integer lane;
    integer bank;
    reg [3:0] request;
    reg [3:0] grant;
    reg [6:0] row_select;
    sram_enable = 16'b0;
    sram_write = 8'b0;
    sram_row = 56'b0;
    lane_grant = 4'b0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        request[lane] = lane_hit[lane] & (lane_pointer[10 * lane +: 3] == bank[2:0]);
      end
      grant = rotate_grant(request, priority_lane) & {4{~firmware_bank[bank]}};
      row_select = 7'b0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        row_select = row_select | ({7{grant[lane]}} & lane_pointer[10 * lane + 3 +: 7]);
      end
      if (firmware_bank[bank]) begin
        sram_enable[2 * bank +: 2] = fw_write ? 2'b11 : {fw_addr[0], ~fw_addr[0]};
        sram_write[bank] = fw_write;
        sram_row[7 * bank +: 7] = fw_addr[10:4];
      end else begin
        sram_enable[2 * bank +: 2] = {2{|grant}};
        sram_row[7 * bank +: 7] = row_select;
      end
      lane_grant = lane_grant | grant;
    end
  end

  // DESCRIPTOR MACROS
  wire [1023:0] bank_desc;                  // bank b at 128b+127:128b

  genvar bank_index;
  genvar half_index;
  genvar lane_index;

  generate
    for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin : bank_macros
      for (half_index = 0; half_index < 2; half_index = half_index + 1) begin : half_macro
        ipf_sram_128x64 #(.BANK(bank_index), .HALF(half_index)) half (
          .clk   (clk),
          .ce    (sram_enable[2 * bank_index + half_index]),
          .we    (sram_write[bank_index]),
          .addr  (sram_row[7 * bank_index +: 7]),
          .wdata (fw_wdata[64 * half_index +: 64]),
          .rdata (bank_desc[128 * bank_index + 64 * half_index +: 64])
        );
      end
    end
  endgenerate

  // D1 REGISTER
  reg [3:0] read_valid;
  reg [3:0] read_wanted;
  reg [1:0] read_first_lane;

  always @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 4'b0;
      read_wanted <= 4'b0;
      read_first_lane <= 2'd0;
    end else begin
      read_valid <= lane_grant;
      read_wanted <= lane_hit;
      read_first_lane <= priority_state[1:0];
    end
  end

  // Drops are counted from the registered grants to keep the adder off the bank select path.
  always @(posedge clk) begin
    if (core_reset)
      stat_desc_drops <= 3'd0;
    else
      stat_desc_drops <= count_ones(read_wanted & ~read_valid);
  end

  // D2 BANK MUX AND BURST REGISTER
  // The bank select is decoded from a register while the macros read, so only the AND-OR tree follows the read data.
  // A burst whose pointer a live tracker entry holds is dropped here, before it takes a queue place.
  always @(posedge clk) begin
    if (core_reset) begin
      burst_valid <= 4'b0;
      burst_first_lane <= 2'd0;
      stat_duplicate_drops <= 3'd0;
    end else begin
      burst_valid <= read_valid & ~probe_live;
      burst_first_lane <= read_first_lane;
      stat_duplicate_drops <= count_ones(read_valid & probe_live);
    end
  end

  generate
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : lane_stage
      wire read_clk;
      wire burst_clk;
      reg [9:0]   read_pointer;
      reg [57:0]  read_site;                // ASID and line VA
      reg [7:0]   read_bank;
      reg [127:0] read_desc;
      reg [9:0]   burst_pointer_hold;
      reg [57:0]  burst_site_hold;
      reg [127:0] burst_desc_hold;

      ipf_clock_gate read_gate (
        .clk       (clk),
        .enable    (lane_hit[lane_index] | core_reset),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
      );

      ipf_clock_gate burst_gate (
        .clk       (clk),
        .enable    ((read_valid[lane_index] & ~probe_live[lane_index]) | core_reset),
        .scan_en   (scan_en),
        .gated_clk (burst_clk)
      );

      always @(posedge read_clk) begin
        read_pointer <= lane_pointer[10 * lane_index +: 10];
        read_site <= {lane_asid[16 * lane_index +: 16], lane_line[42 * lane_index +: 42]};
      end

      always @* begin : bank_mux
        integer bank;
        read_bank = 8'b1 << read_pointer[2:0];
        read_desc = 128'b0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
          read_desc = read_desc | ({128{read_bank[bank]}} & bank_desc[128 * bank +: 128]);
        end
      end

      always @(posedge burst_clk) begin
        burst_pointer_hold <= read_pointer;
        burst_site_hold <= read_site;
        burst_desc_hold <= read_desc;
      end

      assign probe_pointer[10 * lane_index +: 10] = read_pointer;
      assign burst_pointer[10 * lane_index +: 10] = burst_pointer_hold;
      assign burst_asid[16 * lane_index +: 16] = burst_site_hold[57:42];
      assign burst_line[42 * lane_index +: 42] = burst_site_hold[41:0];
      assign burst_desc[128 * lane_index +: 128] = burst_desc_hold;
    end
  endgenerate

  // FIRMWARE RESPONSE
  reg        firmware_pending;
  reg [7:0]  firmware_read_bank;
  reg        firmware_read_half;
  reg [63:0] firmware_gather;
  reg [63:0] firmware_data_hold;
  wire       firmware_clk;

  always @(posedge clk) begin
    if (core_reset) begin
      firmware_pending <= 1'b0;
      firmware_read_bank <= 8'b0;
      firmware_read_half <= 1'b0;
      desc_fw_done <= 1'b0;
    end else begin
      firmware_pending <= |firmware_bank;
      firmware_read_bank <= firmware_bank & {8{~fw_write}};
      firmware_read_half <= fw_addr[0];
      desc_fw_done <= firmware_pending;
    end
  end

  always @* begin : firmware_gather_banks
    integer bank;
    firmware_gather = 64'b0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      firmware_gather = firmware_gather | ({64{firmware_read_bank[bank]}} & bank_desc[128 * bank + 64 * firmware_read_half +: 64]);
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

  assign desc_fw_rdata = firmware_data_hold;

endmodule
