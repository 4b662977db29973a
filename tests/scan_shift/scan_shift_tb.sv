// Scan shift bench for the placed netlist of either level.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam real CORE_PERIOD = 8.51;
  localparam int MAX_CHAINS = 20;
  localparam int MAX_CYCLES = 16384;
  localparam int CLOCKS = 3;                 // core, samp, ring
  localparam int POSITION_CHECKS = 16;

  // DEVICE
  logic [CLOCKS-1:0] clock;
  logic              reset_n;
  logic              test_mode;
  logic              scan_en;
  logic [19:0]       scan_in;
  wire  [19:0]       scan_out;

`ifdef LEVEL_TOP
  wire [63:0] obs_data;
  wire        obs_valid;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;

  harar_rot dut (
    .clk_core      (clock[0]),
    .rst_core_n    (reset_n),
    .clk_samp      (clock[1]),
    .rst_samp_n    (reset_n),
    .clk_ring      (clock[2]),
    .rst_ring_n    (reset_n),
    .samp_data     (32'd0),
    .obs_data      (obs_data),
    .obs_valid     (obs_valid),
    .obs_ready     (1'b0),
    .ring_in_data  (8'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .epoch_tick    (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  wire        cfg_ack;
  wire        cfg_err;
  wire [31:0] cfg_rdata;
  wire        mdl_ready;
  wire        trk_valid;
  wire [63:0] trk_data;
  wire [23:0] trk_active;

  harar_part dut (
    .clk_core        (clock[0]),
    .rst_core_n      (reset_n),
    .smp_valid       (1'b0),
    .smp_data        (8'd0),
    .smp_epoch       (1'b0),
    .smp_gap         (1'b0),
    .cfg_req         (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (12'd0),
    .cfg_wdata       (32'd0),
    .cfg_ack         (cfg_ack),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata),
    .mdl_valid       (1'b0),
    .mdl_slot        (5'd0),
    .mdl_carrier_rate(32'd0),
    .mdl_code_rate   (32'd0),
    .mdl_ready       (mdl_ready),
    .trk_valid       (trk_valid),
    .trk_data        (trk_data),
    .trk_active      (trk_active),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  assign scan_out[19:4] = '0;
`endif

  // TEST PROTOCOL
  // The paths from these ports into the partitions are timed over two core
  // periods, so a change less than 17.02 ns before a rising clk_core edge, or
  // at one, stops the run. Differences of real times are compared 5 ps short
  // of the limit because they carry rounding errors.
  localparam real SETTLE = 2 * CORE_PERIOD;

  realtime last_change = -1.0e6;
  realtime last_core_edge = -1.0e6;
  string   last_changed = "";

  task automatic protocol_change(input string name);
    if ($realtime == last_core_edge) begin
      $display("SCAN FAIL: %s changed at the clk_core edge at %0.2f ns", name, $realtime);
      $finish;
    end
    last_change = $realtime;
    last_changed = name;
  endtask

  always @(scan_en) protocol_change("scan_en");
  always @(test_mode) protocol_change("test_mode");
  always @(reset_n) begin
    if (test_mode !== 1'b0) begin
      protocol_change("rst_core_n");
    end
  end

  always @(posedge clock[0]) begin
    last_core_edge = $realtime;
    if ($realtime - last_change < SETTLE - 0.005) begin
      $display("SCAN FAIL: %s changed at %0.2f ns, %0.2f ns before the clk_core edge at %0.2f ns (%0.2f ns needed)",
               last_changed, last_change, $realtime - last_change, $realtime, SETTLE);
      $finish;
    end
  end

  // CHAIN TABLE
  int chain_port [MAX_CHAINS];
  int chain_length [MAX_CHAINS];
  int chain_clock [MAX_CHAINS];
  int position_errors [MAX_CHAINS];
  bit   stream [MAX_CHAINS][MAX_CYCLES];
  logic sample [MAX_CHAINS][MAX_CYCLES];

  int active_clock;

  task automatic check_flop(input int chain, input int position, input int cycle, input logic value);
    logic expected;
    if (chain_clock[chain] != active_clock) begin
      return;
    end
    expected = stream[chain][cycle - 1 - position];
    if (value !== expected) begin
      if (position_errors[chain] < 5) begin
        $display("  scan_in[%0d] position %0d holds %b, expected %b", chain_port[chain], position, value,
                 expected);
      end
      position_errors[chain]++;
    end
  endtask

`include "chain_table.svh"

  // PATTERN
  // Zeros flush the chain, a single one measures its length, and an LFSR
  // sequence then passes both values through every flop.
  task automatic build_stream(input int chain, input int flush, input int random_bits, input int total);
    logic [30:0] lfsr;
    lfsr = (31'h1234567 ^ (31'h0f0f31 * (chain + 1))) | 31'd1;
    for (int cycle = 0; cycle < total; cycle++) begin
      stream[chain][cycle] = 1'b0;
    end
    stream[chain][flush] = 1'b1;
    for (int cycle = flush + 1; cycle <= flush + random_bits; cycle++) begin
      stream[chain][cycle] = lfsr[0];
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    end
  endtask

  // SHIFT ONE CLOCK
  // The inputs change 20 ns before the rising edge and the outputs are read
  // 10 ns before it, away from every edge.
  int failures;
  int chains_run;

  task automatic shift_clock(input int clock_index);
    int longest;
    int flush;
    int random_bits;
    int total;
    int check_cycle;
    bit any;

    any = 0;
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_clock[chain] == clock_index) begin
        any = 1;
        longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      end
    end
    if (!any) begin
      return;
    end
    active_clock = clock_index;

    flush = longest + 8;
    random_bits = longest + 8;
    total = flush + 1 + random_bits + longest + 8;
    check_cycle = flush + 1 + random_bits;
    if (total > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_clock[chain] == clock_index) begin
        build_stream(chain, flush, random_bits, total);
      end
    end

    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (chain_clock[chain] == clock_index) begin
          scan_in[chain_port[chain]] = stream[chain][cycle];
        end
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (chain_clock[chain] == clock_index) begin
          sample[chain][cycle] = scan_out[chain_port[chain]];
        end
      end
      // Every listed flop is read in several cycles, so two swapped
      // neighbours show unless their bits agree in all of them.
      if (cycle >= check_cycle && cycle < check_cycle + POSITION_CHECKS) begin
        check_positions(cycle);
      end
      #(PERIOD / 4);
      clock[clock_index] = 1'b1;
      #(PERIOD / 2);
      clock[clock_index] = 1'b0;
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_clock[chain] == clock_index) begin
        judge_chain(chain, flush, total);
      end
    end
  endtask

  // JUDGE ONE CHAIN
  // The measured length is where the single one comes out, provided only
  // zeros came before it.
  task automatic judge_chain(input int chain, input int flush, input int total);
    int measured;
    int mismatches;
    int first_mismatch;
    int length;
    string clock_name;

    measured = -1;
    for (int cycle = flush; cycle < total; cycle++) begin
      if (sample[chain][cycle] !== 1'b0) begin
        if (sample[chain][cycle] === 1'b1) begin
          measured = cycle - flush;
        end
        break;
      end
    end

    length = chain_length[chain];
    mismatches = 0;
    first_mismatch = -1;
    for (int cycle = length; cycle < total; cycle++) begin
      if (sample[chain][cycle] !== stream[chain][cycle - length]) begin
        if (first_mismatch < 0) begin
          first_mismatch = cycle;
        end
        mismatches++;
      end
    end

    clock_name = (chain_clock[chain] == 0) ? "clk_core" : (chain_clock[chain] == 1) ? "clk_samp" : "clk_ring";
    $write("chain scan_in[%0d] %s listed %0d measured ", chain_port[chain], clock_name, length);
    if (measured < 0) begin
      $write("none");
    end else begin
      $write("%0d", measured);
    end
    $write(" output mismatches %0d position mismatches %0d", mismatches, position_errors[chain]);
    if (measured == length && mismatches == 0 && position_errors[chain] == 0) begin
      $display(" pass");
    end else begin
      failures++;
      if (first_mismatch >= 0) begin
        $display(" FAIL (first output mismatch at cycle %0d: %b, expected %b)", first_mismatch,
                 sample[chain][first_mismatch], stream[chain][first_mismatch - length]);
      end else begin
        $display(" FAIL");
      end
    end
    chains_run++;
  endtask

  // SEQUENCE
  bit late_scan_enable;   // failing case, +late_scan_enable

  initial begin
    clock = '0;
    scan_in = '0;
    reset_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    failures = 0;
    chains_run = 0;
    load_chain_table;
    for (int chain = 0; chain < MAX_CHAINS; chain++) begin
      position_errors[chain] = 0;
    end

    // TEST MODE ENTRY
    late_scan_enable = $test$plusargs("late_scan_enable");
    #(PERIOD);
    test_mode = 1'b1;
    scan_en = !late_scan_enable;
    #(PERIOD);
    reset_n = 1'b1;
    #(PERIOD);

    // The failing case raises scan_en one core period before the first shift edge.
    if (late_scan_enable) begin
      fork
        #(PERIOD / 2 - CORE_PERIOD) scan_en = 1'b1;
      join_none
    end

    for (int clock_index = 0; clock_index < CLOCKS; clock_index++) begin
      shift_clock(clock_index);
    end

    if (chains_run != CHAIN_COUNT) begin
      $display("SCAN FAIL: %0d of %0d chains run", chains_run, CHAIN_COUNT);
    end else if (failures == 0) begin
      $display("SCAN PASS: %0d chains", chains_run);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, chains_run);
    end
    $finish;
  end

endmodule
