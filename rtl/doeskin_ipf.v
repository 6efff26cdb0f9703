// Software-hinted instruction prefetch unit, top level.
module doeskin_ipf #(
  parameter TRACKER_ENTRIES = 16,
  parameter L2_CREDITS = 16,
  parameter BURST_QUEUE_DEPTH = 4,
  parameter TRACKER_MAX_AGE = 1024,
  parameter DECAY_PERIOD = 16384
) (
  // CLOCK, RESET AND TEST
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  // PREDICTOR
  input  wire [3:0]   pred_valid,
  input  wire [255:0] pred_site,

  // L1I
  input  wire [1:0]   l1i_hit_valid,
  input  wire [19:0]  l1i_hit_id,
  output wire [1:0]   l1i_req_valid,
  output wire [127:0] l1i_req_data,

  // L2
  output wire [1:0]   l2_req_valid,
  input  wire [1:0]   l2_req_ready,
  output wire [127:0] l2_req_data,
  input  wire [1:0]   l2_credit_return,
  input  wire [7:0]   l2_credit_tag,
  input  wire         l2_idle,

  // REGISTER PORT
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [63:0]  reg_wdata,
  output wire         reg_ack,
  output wire [63:0]  reg_rdata
);

  // Scan chains are stitched after placement, so the outputs are tied off here.
  assign scan_out = 16'b0;

  // RESET SYNCHRONIZERS
  wire core_reset;
  wire reg_reset;

  ipf_sync core_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (~rst_n),
    .data_out (core_reset)
  );

  ipf_sync reg_reset_sync (
    .clk      (reg_clk),
    .reset    (1'b0),
    .data_in  (~reg_rst_n),
    .data_out (reg_reset)
  );

  // FIRMWARE ACCESS BUS
  wire         fw_valid;
  wire         fw_write;
  wire [15:0]  fw_addr;
  wire [127:0] fw_wdata;
  wire         trig_fw_done;
  wire [63:0]  trig_fw_rdata;
  wire         desc_fw_done;
  wire [63:0]  desc_fw_rdata;
  wire         use_fw_done;
  wire [63:0]  use_fw_rdata;

  // CONTROL, STATUS AND STATISTICS
  wire         control_enable;
  wire         credit_error;
  wire         l2_wait;
  wire [4:0]   free_tags;
  wire         tag_limit_write;
  wire [4:0]   tag_limit_wdata;
  wire [2:0]   stat_lookups;
  wire [2:0]   stat_hits;
  wire [2:0]   stat_lookup_drops;
  wire [2:0]   stat_desc_drops;
  wire [2:0]   stat_queue_drops;
  wire [1:0]   stat_duplicate_drops;
  wire [2:0]   stat_early_duplicates;
  wire [2:0]   stat_all_duplicates = stat_early_duplicates + {1'b0, stat_duplicate_drops};
  wire [2:0]   stat_entry_drops;
  wire [1:0]   stat_replaced;
  wire [2:0]   stat_retired;
  wire [1:0]   stat_requests;
  wire [2:0]   stat_skipped;
  wire [1:0]   stat_hit_reports;

  // TRIGGER BANK CHANNELS
  wire [15:0]  bank_sram_enable;
  wire [7:0]   bank_sram_write;
  wire [63:0]  bank_sram_set;
  wire [31:0]  bank_key_lane;
  wire [211:0] lane_key;
  wire [15:0]  bank_firmware_read;
  wire [511:0] bank_firmware_data;
  wire [31:0]  bank_result_lane;
  wire [79:0]  bank_result_pointer;

  // LANE RESULTS
  wire [3:0]   lane_hit;
  wire [39:0]  lane_pointer;
  wire [63:0]  lane_asid;
  wire [167:0] lane_line;

  // BURSTS
  wire [3:0]   burst_valid;
  wire [39:0]  burst_pointer;
  wire [63:0]  burst_asid;
  wire [167:0] burst_line;
  wire [511:0] burst_desc;
  wire [1:0]   burst_first_lane;

  // T2 SLOTS
  wire         t1_single;
  wire [1:0]   slot_valid;
  wire [19:0]  slot_pointer;
  wire [31:0]  slot_asid;
  wire [83:0]  slot_line;
  wire [255:0] slot_desc;

  // USEFULNESS COUNTERS
  wire [19:0]  read_pointer;
  wire [7:0]   read_count;
  wire [1:0]   update_hit_valid;
  wire [19:0]  update_hit_id;
  wire         update_decay;
  wire         update_write;
  wire [9:0]   update_write_id;
  wire [3:0]   update_write_count;

  // ISSUE PICK
  wire [TRACKER_ENTRIES - 1:0]                                entry_eligible;
  wire [TRACKER_ENTRIES * (TRACKER_ENTRIES - 1) / 2 - 1:0]    entry_precedence;
  wire [16 * TRACKER_ENTRIES - 1:0]                           entry_asid;
  wire [42 * TRACKER_ENTRIES - 1:0]                           entry_line;
  wire [10 * TRACKER_ENTRIES - 1:0]                           entry_pointer;
  wire [TRACKER_ENTRIES - 1:0]                                grant_first;
  wire [TRACKER_ENTRIES - 1:0]                                grant_second;
  wire [289:0]                                                check_line;
  wire [4:0]                                                  check_in_flight;
  wire [39:0]                                                 probe_pointer;
  wire [3:0]                                                  probe_live;

  // REGISTER PORT
  ipf_regport regport (
    .reg_clk              (reg_clk),
    .reg_reset            (reg_reset),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .fw_valid             (fw_valid),
    .fw_write             (fw_write),
    .fw_addr              (fw_addr),
    .fw_wdata             (fw_wdata),
    .trig_fw_done         (trig_fw_done),
    .trig_fw_rdata        (trig_fw_rdata),
    .desc_fw_done         (desc_fw_done),
    .desc_fw_rdata        (desc_fw_rdata),
    .use_fw_done          (use_fw_done),
    .use_fw_rdata         (use_fw_rdata),
    .control_enable       (control_enable),
    .credit_error         (credit_error),
    .l2_wait              (l2_wait),
    .free_tags            (free_tags),
    .tag_limit_write      (tag_limit_write),
    .tag_limit_wdata      (tag_limit_wdata),
    .stat_lookups         (stat_lookups),
    .stat_hits            (stat_hits),
    .stat_lookup_drops    (stat_lookup_drops),
    .stat_desc_drops      (stat_desc_drops),
    .stat_queue_drops     (stat_queue_drops),
    .stat_duplicate_drops (stat_all_duplicates),
    .stat_entry_drops     (stat_entry_drops),
    .stat_replaced        (stat_replaced),
    .stat_retired         (stat_retired),
    .stat_requests        (stat_requests),
    .stat_skipped         (stat_skipped),
    .stat_hit_reports     (stat_hit_reports)
  );

  // LOOKUP
  ipf_lookup lookup (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .control_enable      (control_enable),
    .pred_valid          (pred_valid),
    .pred_site           (pred_site),
    .fw_valid            (fw_valid),
    .fw_write            (fw_write),
    .fw_addr             (fw_addr),
    .trig_fw_done        (trig_fw_done),
    .trig_fw_rdata       (trig_fw_rdata),
    .bank_sram_enable    (bank_sram_enable),
    .bank_sram_write     (bank_sram_write),
    .bank_sram_set       (bank_sram_set),
    .bank_key_lane       (bank_key_lane),
    .lane_key            (lane_key),
    .bank_firmware_read  (bank_firmware_read),
    .bank_firmware_data  (bank_firmware_data),
    .bank_result_lane    (bank_result_lane),
    .bank_result_pointer (bank_result_pointer),
    .lane_hit            (lane_hit),
    .lane_pointer        (lane_pointer),
    .lane_asid           (lane_asid),
    .lane_line           (lane_line),
    .stat_lookups        (stat_lookups),
    .stat_lookup_drops   (stat_lookup_drops),
    .stat_hits           (stat_hits)
  );

  // TRIGGER BANKS
  genvar bank;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : trigger
      ipf_trigger_bank #(.BANK(bank)) bank_unit (
        .clk             (clk),
        .core_reset      (core_reset),
        .sram_enable     (bank_sram_enable[2 * bank +: 2]),
        .sram_write      (bank_sram_write[bank]),
        .sram_set        (bank_sram_set[8 * bank +: 8]),
        .sram_write_data (fw_wdata[63:0]),
        .key_lane        (bank_key_lane[4 * bank +: 4]),
        .lane_key        (lane_key),
        .firmware_read   (bank_firmware_read[2 * bank +: 2]),
        .firmware_data   (bank_firmware_data[64 * bank +: 64]),
        .result_lane     (bank_result_lane[4 * bank +: 4]),
        .result_pointer  (bank_result_pointer[10 * bank +: 10])
      );
    end
  endgenerate

  // DESCRIPTOR TABLE
  ipf_desc_table desc_table (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .lane_hit         (lane_hit),
    .lane_pointer     (lane_pointer),
    .lane_asid        (lane_asid),
    .lane_line        (lane_line),
    .fw_valid         (fw_valid),
    .fw_write         (fw_write),
    .fw_addr          (fw_addr),
    .fw_wdata         (fw_wdata),
    .desc_fw_done     (desc_fw_done),
    .desc_fw_rdata    (desc_fw_rdata),
    .burst_valid      (burst_valid),
    .burst_pointer    (burst_pointer),
    .burst_asid       (burst_asid),
    .burst_line       (burst_line),
    .burst_desc       (burst_desc),
    .burst_first_lane (burst_first_lane),
    .probe_pointer    (probe_pointer),
    .probe_live       (probe_live),
    .stat_desc_drops  (stat_desc_drops),
    .stat_duplicate_drops (stat_early_duplicates)
  );

  // BURST QUEUE
  ipf_burst_queue #(.BURST_QUEUE_DEPTH(BURST_QUEUE_DEPTH)) burst_queue (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .burst_valid      (burst_valid),
    .burst_pointer    (burst_pointer),
    .burst_asid       (burst_asid),
    .burst_line       (burst_line),
    .burst_desc       (burst_desc),
    .burst_first_lane (burst_first_lane),
    .t1_single        (t1_single),
    .slot_valid       (slot_valid),
    .slot_pointer     (slot_pointer),
    .slot_asid        (slot_asid),
    .slot_line        (slot_line),
    .slot_desc        (slot_desc),
    .stat_queue_drops (stat_queue_drops)
  );

  // TRACKER
  ipf_tracker #(.TRACKER_ENTRIES(TRACKER_ENTRIES), .TRACKER_MAX_AGE(TRACKER_MAX_AGE)) tracker (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .slot_valid           (slot_valid),
    .slot_pointer         (slot_pointer),
    .slot_asid            (slot_asid),
    .slot_line            (slot_line),
    .slot_desc            (slot_desc),
    .read_pointer         (read_pointer),
    .read_count           (read_count),
    .update_hit_valid     (update_hit_valid),
    .update_hit_id        (update_hit_id),
    .update_decay         (update_decay),
    .update_write         (update_write),
    .update_write_id      (update_write_id),
    .update_write_count   (update_write_count),
    .entry_eligible       (entry_eligible),
    .entry_precedence     (entry_precedence),
    .entry_asid           (entry_asid),
    .entry_line           (entry_line),
    .entry_pointer        (entry_pointer),
    .grant_first          (grant_first),
    .grant_second         (grant_second),
    .check_line           (check_line),
    .check_in_flight      (check_in_flight),
    .probe_pointer        (probe_pointer),
    .probe_live           (probe_live),
    .stat_duplicate_drops (stat_duplicate_drops),
    .stat_entry_drops     (stat_entry_drops),
    .stat_replaced        (stat_replaced),
    .stat_retired         (stat_retired),
    .stat_skipped         (stat_skipped)
  );

  // ISSUE
  ipf_issue #(.TRACKER_ENTRIES(TRACKER_ENTRIES), .L2_CREDITS(L2_CREDITS)) issue (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .entry_eligible   (entry_eligible),
    .entry_precedence (entry_precedence),
    .entry_asid       (entry_asid),
    .entry_line       (entry_line),
    .entry_pointer    (entry_pointer),
    .grant_first      (grant_first),
    .grant_second     (grant_second),
    .check_line       (check_line),
    .check_in_flight  (check_in_flight),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_data      (l2_req_data),
    .l2_credit_return (l2_credit_return),
    .l2_credit_tag    (l2_credit_tag),
    .l2_idle          (l2_idle),
    .l1i_req_valid    (l1i_req_valid),
    .l1i_req_data     (l1i_req_data),
    .credit_error     (credit_error),
    .l2_wait          (l2_wait),
    .free_tags        (free_tags),
    .tag_limit_write  (tag_limit_write),
    .tag_limit_wdata  (tag_limit_wdata),
    .stat_requests    (stat_requests)
  );

  // USEFULNESS FEEDBACK
  ipf_feedback #(.DECAY_PERIOD(DECAY_PERIOD)) feedback (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .l1i_hit_valid      (l1i_hit_valid),
    .l1i_hit_id         (l1i_hit_id),
    .fw_valid           (fw_valid),
    .fw_write           (fw_write),
    .fw_addr            (fw_addr),
    .fw_wdata           (fw_wdata[3:0]),
    .use_fw_done        (use_fw_done),
    .use_fw_rdata       (use_fw_rdata),
    .read_pointer       (read_pointer),
    .read_count         (read_count),
    .update_hit_valid   (update_hit_valid),
    .update_hit_id      (update_hit_id),
    .update_decay       (update_decay),
    .update_write       (update_write),
    .update_write_id    (update_write_id),
    .update_write_count (update_write_count),
    .t1_single          (t1_single),
    .stat_hit_reports   (stat_hit_reports)
  );

endmodule
