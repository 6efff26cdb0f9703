`timescale 1ns/1fs
module doeskin_ipf_reset_tb;

  localparam real CLK_PERIOD = 0.892857;
  localparam real REG_CLK_PERIOD = 4.0;
  localparam real RESET_LOW = 32.0;
  localparam integer QUIET_CYCLES = 400;
  localparam integer ACK_TIMEOUT = 200;
  localparam integer REPORT_LIMIT = 10;

  // Both synchronizers pass the reset on within three edges of their clock, so the outputs are
  // checked from four reg_clk cycles into the reset.
  localparam real CHECK_FROM = 16.0;

  // CLOCKS
  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;

  // QUIET INPUTS
  reg         rst_n = 1'b0;
  reg [3:0]   pred_valid = 4'h0;
  reg [255:0] pred_site = 256'h0;
  reg         reg_rst_n = 1'b0;
  reg         reg_req = 1'b0;
  reg         reg_write = 1'b0;
  reg [15:0]  reg_addr = 16'h0;
  reg [63:0]  reg_wdata = 64'h0;

  wire [15:0]  scan_out;
  wire [1:0]   l1i_req_valid;
  wire [127:0] l1i_req_data;
  wire [1:0]   l2_req_valid;
  wire [127:0] l2_req_data;
  wire         reg_ack;
  wire [63:0]  reg_rdata;

  doeskin_ipf dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out),
    .pred_valid       (pred_valid),
    .pred_site        (pred_site),
    .l1i_hit_valid    (2'b00),
    .l1i_hit_id       (20'h0),
    .l1i_req_valid    (l1i_req_valid),
    .l1i_req_data     (l1i_req_data),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (2'b11),
    .l2_req_data      (l2_req_data),
    .l2_credit_return (2'b00),
    .l2_credit_tag    (8'h0),
    .l2_idle          (1'b1),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // MONITORS
  // Valid outputs must stay low until the one lookup of the run is sent.
  integer errors = 0;
  integer clk_checks = 0;
  integer reg_clk_checks = 0;
  integer requests = 0;
  integer notices = 0;
  reg     lookup_sent = 1'b0;
  integer i;

  task automatic fault(input string text);
    begin
      errors = errors + 1;
      if (errors <= REPORT_LIMIT)
        $error("%0.3f ns: %0s", $realtime, text);
    end
  endtask

  always @(negedge clk) begin
    if ($realtime >= CHECK_FROM) begin
      clk_checks = clk_checks + 1;
      if (^l2_req_valid === 1'bx)
        fault($sformatf("l2_req_valid is %b", l2_req_valid));
      else if (l2_req_valid !== 2'b00 && !lookup_sent)
        fault($sformatf("l2_req_valid is %b with no lookup", l2_req_valid));
      if (^l1i_req_valid === 1'bx)
        fault($sformatf("l1i_req_valid is %b", l1i_req_valid));
      else if (l1i_req_valid !== 2'b00 && !lookup_sent)
        fault($sformatf("l1i_req_valid is %b with no lookup", l1i_req_valid));
      for (i = 0; i < 2; i = i + 1) begin
        if (l2_req_valid[i] === 1'b1) begin
          requests = requests + 1;
          $display("%0.3f ns: L2 request on channel %0d, %h", $realtime, i, l2_req_data[64*i +: 64]);
          if (^l2_req_data[64*i +: 64] === 1'bx)
            fault($sformatf("l2_req_data[%0d] is %h while valid", i, l2_req_data[64*i +: 64]));
        end
        if (l1i_req_valid[i] === 1'b1) begin
          notices = notices + 1;
          $display("%0.3f ns: L1I notice on channel %0d, %h", $realtime, i, l1i_req_data[64*i +: 64]);
          if (^l1i_req_data[64*i +: 64] === 1'bx)
            fault($sformatf("l1i_req_data[%0d] is %h while valid", i, l1i_req_data[64*i +: 64]));
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if ($realtime >= CHECK_FROM) begin
      reg_clk_checks = reg_clk_checks + 1;
      if (^reg_ack === 1'bx)
        fault($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx)
        fault($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
    end
  end

  // REGISTER ACCESS
  // Four-phase handshake, driven on the falling edge of reg_clk.
  task automatic register_access(input write, input [15:0] address, input [63:0] write_data,
                                 output [63:0] data);
    integer wait_cycles;
    begin
      @(negedge reg_clk);
      reg_addr = address;
      reg_write = write;
      reg_wdata = write_data;
      reg_req = 1'b1;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < ACK_TIMEOUT) begin
        @(negedge reg_clk);
        wait_cycles = wait_cycles + 1;
      end
      data = reg_rdata;
      if (reg_ack !== 1'b1)
        fault($sformatf("no acknowledge for an access to %h in %0d reg_clk cycles", address, ACK_TIMEOUT));
      reg_req = 1'b0;
      wait_cycles = 0;
      while (reg_ack !== 1'b0 && wait_cycles < ACK_TIMEOUT) begin
        @(negedge reg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b0)
        fault($sformatf("reg_ack stays %b after an access to %h", reg_ack, address));
    end
  endtask

  // ONE LOOKUP
  // Site ASID 1, VA 0x1000 hashes to 0x401 (bank 1, set 0x80). Both ways of that set are written, so
  // the compare sees no unwritten word, and way 0 points at descriptor 5, one region of two lines.
  localparam [15:0]  SITE_ASID = 16'h0001;
  localparam [47:0]  SITE_VA = 48'h0000_0000_1000;
  localparam [63:0]  TRIGGER_RECORD = {1'b1, SITE_ASID, SITE_VA[47:13], SITE_VA[1:0], 10'd5};
  localparam [127:0] DESCRIPTOR = 128'h2000;
  localparam integer LINES = 2;

  reg [63:0] control;
  reg [63:0] status;
  reg [63:0] unused;

  initial begin
    #(RESET_LOW);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (QUIET_CYCLES) @(posedge clk);

    register_access(1'b0, 16'h3000, 64'h0, control);
    register_access(1'b0, 16'h3001, 64'h0, status);
    $display("CONTROL %h STATUS %h after reset", control, status);

    register_access(1'b1, 16'h0401, TRIGGER_RECORD, unused);
    register_access(1'b1, 16'h0c01, 64'h0, unused);
    register_access(1'b1, 16'h100a, DESCRIPTOR[63:0], unused);
    register_access(1'b1, 16'h100b, DESCRIPTOR[127:64], unused);
    register_access(1'b1, 16'h3000, 64'h1, unused);

    @(negedge clk);
    lookup_sent = 1'b1;
    pred_valid = 4'b0001;
    pred_site[63:0] = {SITE_ASID, SITE_VA};
    @(negedge clk);
    pred_valid = 4'b0000;
    repeat (40) @(posedge clk);
    repeat (8) @(posedge reg_clk);

    $display("%0d clk and %0d reg_clk samples from %0.1f ns, %0d requests, %0d notices, %0d faults",
             clk_checks, reg_clk_checks, CHECK_FROM, requests, notices, errors);
    if (requests != LINES || notices != LINES)
      fault($sformatf("the lookup gave %0d requests and %0d notices for %0d lines", requests, notices, LINES));
    if (errors == 0 && clk_checks > QUIET_CYCLES && reg_clk_checks > 0)
      $display("RESET CHECK PASS");
    else
      $error("RESET CHECK FAIL");
    $finish;
  end

endmodule
