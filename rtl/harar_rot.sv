// Harar-ROT tracking core: four partitions, sample FIFOs, model engine, framer and register ring.
module harar_rot (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_samp,
  input  logic        rst_samp_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  // SAMPLES
  input  logic [31:0] samp_data,

  // OBSERVATIONS
  output logic [63:0] obs_data,
  output logic        obs_valid,
  input  logic        obs_ready,

  // REGISTER RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // EPOCH AND TEST
  input  logic        epoch_tick,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESETS
  // The write side of the sample FIFO is reset by either reset, so neither
  // side can be left holding entries that the other has dropped.
  logic rst_core_sync_n;
  logic rst_samp_sync_n;
  logic rst_ring_sync_n;
  logic core_ready_ring;
  logic samp_reset_n;

  assign samp_reset_n = rst_samp_n && rst_core_n;

  reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_sync_n)
  );

  reset_sync u_samp_reset_sync (
    .clk      (clk_samp),
    .rst_n_in (samp_reset_n),
    .test_mode(test_mode),
    .rst_n_out(rst_samp_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clk      (clk_ring),
    .rst_n_in (rst_ring_n),
    .test_mode(test_mode),
    .rst_n_out(rst_ring_sync_n)
  );

  reset_sync u_core_reset_ring_sync (
    .clk      (clk_ring),
    .rst_n_in (rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_ready_ring)
  );

  // CORE RESET DISTRIBUTION
  // The synchronized reset is registered once more for each partition and
  // for each of three regions of the band (west, middle, east), and every
  // copy is placed near its own loads, so no reset net spans the die. All
  // seven copies leave reset in the same cycle.
  logic [3:0] partition_reset_copy;
  logic [2:0] region_reset_copy;           // west, middle, east
  logic [3:0] partition_reset_n;
  logic [2:0] region_reset_n;

  // The copies are identical, so synthesis would merge them into one flop
  // without the keep attribute.
  for (genvar p = 0; p < 4; p++) begin : g_partition_reset
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        partition_reset_copy[p] <= 1'b0;
      end else begin
        partition_reset_copy[p] <= rst_core_sync_n;
      end
    end
  end

  for (genvar region = 0; region < 3; region++) begin : g_region_reset
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        region_reset_copy[region] <= 1'b0;
      end else begin
        region_reset_copy[region] <= rst_core_sync_n;
      end
    end
  end

  // Scan bypass, as in the synchronizer
  assign partition_reset_n = test_mode ? {4{rst_core_n}} : partition_reset_copy;
  assign region_reset_n = test_mode ? {3{rst_core_n}} : region_reset_copy;

  // EPOCH TICK
  logic epoch_tick_q;

  always_ff @(posedge clk_core or negedge region_reset_n[1]) begin
    if (!region_reset_n[1]) begin
      epoch_tick_q <= 1'b0;
    end else begin
      epoch_tick_q <= epoch_tick;
    end
  end

  // PARTITION PORTS
  logic [3:0]   smp_valid;
  logic [31:0]  smp_data;
  logic [3:0]   smp_epoch;
  logic [3:0]   smp_gap;
  logic [3:0]   cfg_req;
  logic [3:0]   cfg_write;
  logic [47:0]  cfg_addr;
  logic [127:0] cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [3:0]   cfg_err;
  logic [127:0] cfg_rdata;
  logic [3:0]   mdl_valid;
  logic [19:0]  mdl_slot;
  logic [127:0] mdl_carrier_rate;
  logic [127:0] mdl_code_rate;
  logic [3:0]   mdl_ready;
  logic [3:0]   trk_valid;
  logic [255:0] trk_data;
  logic [95:0]  trk_active;

  // SAMPLE FIFO
  sample_fifo u_sample_fifo (
    .clk_samp   (clk_samp),
    .rst_write_n(rst_samp_sync_n),
    .samp_data  (samp_data),
    .clk_core   (clk_core),
    .rst_core_n (region_reset_n[0]),
    .epoch_tick (epoch_tick_q),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_epoch  (smp_epoch),
    .smp_gap    (smp_gap)
  );

  // PARTITIONS
  harar_part u_part0 (
    .clk_core        (clk_core),
    .rst_core_n      (partition_reset_n[0]),
    .smp_valid       (smp_valid[0]),
    .smp_data        (smp_data[7:0]),
    .smp_epoch       (smp_epoch[0]),
    .smp_gap         (smp_gap[0]),
    .cfg_req         (cfg_req[0]),
    .cfg_write       (cfg_write[0]),
    .cfg_addr        (cfg_addr[11:0]),
    .cfg_wdata       (cfg_wdata[31:0]),
    .cfg_ack         (cfg_ack[0]),
    .cfg_err         (cfg_err[0]),
    .cfg_rdata       (cfg_rdata[31:0]),
    .mdl_valid       (mdl_valid[0]),
    .mdl_slot        (mdl_slot[4:0]),
    .mdl_carrier_rate(mdl_carrier_rate[31:0]),
    .mdl_code_rate   (mdl_code_rate[31:0]),
    .mdl_ready       (mdl_ready[0]),
    .trk_valid       (trk_valid[0]),
    .trk_data        (trk_data[63:0]),
    .trk_active      (trk_active[23:0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  harar_part u_part1 (
    .clk_core        (clk_core),
    .rst_core_n      (partition_reset_n[1]),
    .smp_valid       (smp_valid[1]),
    .smp_data        (smp_data[15:8]),
    .smp_epoch       (smp_epoch[1]),
    .smp_gap         (smp_gap[1]),
    .cfg_req         (cfg_req[1]),
    .cfg_write       (cfg_write[1]),
    .cfg_addr        (cfg_addr[23:12]),
    .cfg_wdata       (cfg_wdata[63:32]),
    .cfg_ack         (cfg_ack[1]),
    .cfg_err         (cfg_err[1]),
    .cfg_rdata       (cfg_rdata[63:32]),
    .mdl_valid       (mdl_valid[1]),
    .mdl_slot        (mdl_slot[9:5]),
    .mdl_carrier_rate(mdl_carrier_rate[63:32]),
    .mdl_code_rate   (mdl_code_rate[63:32]),
    .mdl_ready       (mdl_ready[1]),
    .trk_valid       (trk_valid[1]),
    .trk_data        (trk_data[127:64]),
    .trk_active      (trk_active[47:24]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  harar_part u_part2 (
    .clk_core        (clk_core),
    .rst_core_n      (partition_reset_n[2]),
    .smp_valid       (smp_valid[2]),
    .smp_data        (smp_data[23:16]),
    .smp_epoch       (smp_epoch[2]),
    .smp_gap         (smp_gap[2]),
    .cfg_req         (cfg_req[2]),
    .cfg_write       (cfg_write[2]),
    .cfg_addr        (cfg_addr[35:24]),
    .cfg_wdata       (cfg_wdata[95:64]),
    .cfg_ack         (cfg_ack[2]),
    .cfg_err         (cfg_err[2]),
    .cfg_rdata       (cfg_rdata[95:64]),
    .mdl_valid       (mdl_valid[2]),
    .mdl_slot        (mdl_slot[14:10]),
    .mdl_carrier_rate(mdl_carrier_rate[95:64]),
    .mdl_code_rate   (mdl_code_rate[95:64]),
    .mdl_ready       (mdl_ready[2]),
    .trk_valid       (trk_valid[2]),
    .trk_data        (trk_data[191:128]),
    .trk_active      (trk_active[71:48]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  harar_part u_part3 (
    .clk_core        (clk_core),
    .rst_core_n      (partition_reset_n[3]),
    .smp_valid       (smp_valid[3]),
    .smp_data        (smp_data[31:24]),
    .smp_epoch       (smp_epoch[3]),
    .smp_gap         (smp_gap[3]),
    .cfg_req         (cfg_req[3]),
    .cfg_write       (cfg_write[3]),
    .cfg_addr        (cfg_addr[47:36]),
    .cfg_wdata       (cfg_wdata[127:96]),
    .cfg_ack         (cfg_ack[3]),
    .cfg_err         (cfg_err[3]),
    .cfg_rdata       (cfg_rdata[127:96]),
    .mdl_valid       (mdl_valid[3]),
    .mdl_slot        (mdl_slot[19:15]),
    .mdl_carrier_rate(mdl_carrier_rate[127:96]),
    .mdl_code_rate   (mdl_code_rate[127:96]),
    .mdl_ready       (mdl_ready[3]),
    .trk_valid       (trk_valid[3]),
    .trk_data        (trk_data[255:192]),
    .trk_active      (trk_active[95:72]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // Top chains 16 to 19 are stitched by the scan step
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

  // RECORD PORTS AND HISTORY
  logic [3:0]   record_valid;
  logic [7:0]   record_index;
  logic [255:0] record_data;
  logic [95:0]  slot_active;
  logic [3:0]   partition_idle;
  logic [3:0]   block_waiting;
  logic [3:0]   block_grant;
  logic [3:0]   block_accept;
  logic [3:0]   read_issue;
  logic         read_credit;
  logic [3:0]   block_word_valid;
  logic [255:0] block_word_data;
  logic [3:0]   history_drop;
  logic [3:0]   history_idle;
  logic [3:0]   history_men;
  logic [3:0]   history_wen;
  logic [3:0]   history_ren;
  logic [35:0]  history_addr;
  logic [255:0] history_din;
  logic [255:0] history_dout;
  logic [255:0] history_read_word;
  logic         mbist_busy;

  for (genvar p = 0; p < 4; p++) begin : g_history
    top_record_port u_record_port (
      .clk_core    (clk_core),
      .rst_n       (region_reset_n[p < 2 ? 0 : 2]),
      .test_mode   (test_mode),
      .trk_valid   (trk_valid[p]),
      .trk_data    (trk_data[64*p +: 64]),
      .trk_active  (trk_active[24*p +: 24]),
      .record_valid(record_valid[p]),
      .record_index(record_index[2*p +: 2]),
      .record_data (record_data[64*p +: 64]),
      .slot_active (slot_active[24*p +: 24]),
      .partition_idle(partition_idle[p])
    );

    history_unit #(
      .PARTITION(2'(p))
    ) u_history_unit (
      .clk_core     (clk_core),
      .rst_n        (region_reset_n[p < 2 ? 0 : 2]),
      .test_mode    (test_mode),
      .memory_test  (mbist_busy),
      .record_valid (record_valid[p]),
      .record_index (record_index[2*p +: 2]),
      .record_data  (record_data[64*p +: 64]),
      .block_waiting(block_waiting[p]),
      .block_grant  (block_grant[p]),
      .block_accept (block_accept[p]),
      .read_credit  (read_credit),
      .read_issue   (read_issue[p]),
      .word_valid   (block_word_valid[p]),
      .word_data    (block_word_data[64*p +: 64]),
      .drop         (history_drop[p]),
      .idle         (history_idle[p]),
      .sram_men     (history_men[p]),
      .sram_wen     (history_wen[p]),
      .sram_ren     (history_ren[p]),
      .sram_addr    (history_addr[9*p +: 9]),
      .sram_din     (history_din[64*p +: 64]),
      .sram_dout    (history_dout[64*p +: 64]),
      .read_word    (history_read_word[64*p +: 64])
    );
  end

  // FRAMER
  logic [3:0] record_drop;
  logic       word_sent;

  framer u_framer (
    .clk_core     (clk_core),
    .rst_n        (region_reset_n[2]),
    .test_mode    (test_mode),
    .record_valid (record_valid),
    .record_index (record_index),
    .record_data  (record_data),
    .block_waiting(block_waiting),
    .block_grant  (block_grant),
    .block_accept (block_accept),
    .read_issue   (read_issue),
    .read_credit  (read_credit),
    .word_valid   (block_word_valid),
    .word_data    (block_word_data),
    .obs_valid    (obs_valid),
    .obs_data     (obs_data),
    .obs_ready    (obs_ready),
    .record_drop  (record_drop),
    .word_sent    (word_sent)
  );

  // MODEL ENGINE
  logic        coefficient_request;
  logic        coefficient_write;
  logic [9:0]  coefficient_address;
  logic [31:0] coefficient_wdata;
  logic        coefficient_done;
  logic [31:0] coefficient_rdata;
  logic        model_idle;
  logic        coef_men;
  logic        coef_wen;
  logic        coef_ren;
  logic [8:0]  coef_addr;
  logic [63:0] coef_din;
  logic [63:0] coef_mask;
  logic [63:0] coef_dout;
  logic [63:0] coef_read_word;

  model_engine u_model_engine (
    .clk_core        (clk_core),
    .rst_n           (region_reset_n[1]),
    .port_reset_n    (partition_reset_n),
    .test_mode       (test_mode),
    .memory_test     (mbist_busy),
    .epoch_tick      (epoch_tick_q),
    .slot_active     (slot_active),
    .access_request  (coefficient_request),
    .access_write    (coefficient_write),
    .access_address  (coefficient_address),
    .access_wdata    (coefficient_wdata),
    .access_done     (coefficient_done),
    .access_rdata    (coefficient_rdata),
    .idle            (model_idle),
    .mdl_valid       (mdl_valid),
    .mdl_slot        (mdl_slot),
    .mdl_carrier_rate(mdl_carrier_rate),
    .mdl_code_rate   (mdl_code_rate),
    .mdl_ready       (mdl_ready),
    .sram_men        (coef_men),
    .sram_wen        (coef_wen),
    .sram_ren        (coef_ren),
    .sram_addr       (coef_addr),
    .sram_din        (coef_din),
    .sram_mask       (coef_mask),
    .sram_dout       (coef_dout),
    .read_word       (coef_read_word)
  );

  // TOP MEMORIES
  // The functional memory enable is forced low around every change of the
  // BIST enable, as the SRAM datasheet requires.
  logic         mbist_start;
  logic         mbist_done;
  logic [4:0]   mbist_fail;
  logic [4:0]   func_block;
  logic [4:0]   bist_en;
  logic [4:0]   bist_men;
  logic [4:0]   bist_wen;
  logic [4:0]   bist_ren;
  logic [44:0]  bist_addr;
  logic [319:0] bist_din;

  sram_512x64 u_coef (
    .clk      (clk_core),
    .men      (coef_men && !func_block[0]),
    .wen      (coef_wen),
    .ren      (coef_ren),
    .addr     (coef_addr),
    .din      (coef_din),
    .mask     (coef_mask),
    .dout     (coef_dout),
    .bist_en  (bist_en[0]),
    .bist_men (bist_men[0]),
    .bist_wen (bist_wen[0]),
    .bist_ren (bist_ren[0]),
    .bist_addr(bist_addr[8:0]),
    .bist_din (bist_din[63:0])
  );

  sram_512x64 u_hist0 (
    .clk      (clk_core),
    .men      (history_men[0] && !func_block[1]),
    .wen      (history_wen[0]),
    .ren      (history_ren[0]),
    .addr     (history_addr[8:0]),
    .din      (history_din[63:0]),
    .mask     ({64{1'b1}}),
    .dout     (history_dout[63:0]),
    .bist_en  (bist_en[1]),
    .bist_men (bist_men[1]),
    .bist_wen (bist_wen[1]),
    .bist_ren (bist_ren[1]),
    .bist_addr(bist_addr[17:9]),
    .bist_din (bist_din[127:64])
  );

  sram_512x64 u_hist1 (
    .clk      (clk_core),
    .men      (history_men[1] && !func_block[2]),
    .wen      (history_wen[1]),
    .ren      (history_ren[1]),
    .addr     (history_addr[17:9]),
    .din      (history_din[127:64]),
    .mask     ({64{1'b1}}),
    .dout     (history_dout[127:64]),
    .bist_en  (bist_en[2]),
    .bist_men (bist_men[2]),
    .bist_wen (bist_wen[2]),
    .bist_ren (bist_ren[2]),
    .bist_addr(bist_addr[26:18]),
    .bist_din (bist_din[191:128])
  );

  sram_512x64 u_hist2 (
    .clk      (clk_core),
    .men      (history_men[2] && !func_block[3]),
    .wen      (history_wen[2]),
    .ren      (history_ren[2]),
    .addr     (history_addr[26:18]),
    .din      (history_din[191:128]),
    .mask     ({64{1'b1}}),
    .dout     (history_dout[191:128]),
    .bist_en  (bist_en[3]),
    .bist_men (bist_men[3]),
    .bist_wen (bist_wen[3]),
    .bist_ren (bist_ren[3]),
    .bist_addr(bist_addr[35:27]),
    .bist_din (bist_din[255:192])
  );

  sram_512x64 u_hist3 (
    .clk      (clk_core),
    .men      (history_men[3] && !func_block[4]),
    .wen      (history_wen[3]),
    .ren      (history_ren[3]),
    .addr     (history_addr[35:27]),
    .din      (history_din[255:192]),
    .mask     ({64{1'b1}}),
    .dout     (history_dout[255:192]),
    .bist_en  (bist_en[4]),
    .bist_men (bist_men[4]),
    .bist_wen (bist_wen[4]),
    .bist_ren (bist_ren[4]),
    .bist_addr(bist_addr[44:36]),
    .bist_din (bist_din[319:256])
  );

  top_mbist u_top_mbist (
    .clk_core  (clk_core),
    .rst_n     (region_reset_n[1]),
    .test_mode (test_mode),
    .start     (mbist_start),
    .busy      (mbist_busy),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .func_block(func_block),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_dout ({history_read_word, coef_read_word})
  );

  // REGISTER RING
  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_rdata;
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [1:0]  response_status;
  logic [31:0] response_rdata;

  ring_node u_ring_node (
    .clk_ring      (clk_ring),
    .rst_n         (rst_ring_sync_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_status (access_status),
    .access_rdata  (access_rdata)
  );

  bridge_ring_side u_bridge_ring_side (
    .clk_ring       (clk_ring),
    .rst_n          (rst_ring_sync_n),
    .core_ready     (core_ready_ring),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_status  (access_status),
    .access_rdata   (access_rdata),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_status(response_status),
    .response_rdata (response_rdata)
  );

  // REGISTER BUS
  logic        bus_request;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [1:0]  bus_status;
  logic [31:0] bus_rdata;
  logic        register_request;
  logic        register_write;
  logic [11:0] register_address;
  logic        register_start;
  logic        register_done;
  logic        register_error;
  logic [31:0] register_rdata;

  bridge_core_side u_bridge_core_side (
    .clk_core       (clk_core),
    .rst_n          (region_reset_n[1]),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_status(response_status),
    .response_rdata (response_rdata),
    .bus_request    (bus_request),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_wdata      (bus_wdata),
    .bus_done       (bus_done),
    .bus_status     (bus_status),
    .bus_rdata      (bus_rdata)
  );

  register_bus u_register_bus (
    .clk_core           (clk_core),
    .rst_n              (region_reset_n[1]),
    .port_reset_n       (partition_reset_n),
    .test_mode          (test_mode),
    .bus_request        (bus_request),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_wdata          (bus_wdata),
    .bus_done           (bus_done),
    .bus_status         (bus_status),
    .bus_rdata          (bus_rdata),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_err            (cfg_err),
    .cfg_rdata          (cfg_rdata),
    .register_request   (register_request),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_start     (register_start),
    .register_done      (register_done),
    .register_error     (register_error),
    .register_rdata     (register_rdata),
    .coefficient_request(coefficient_request),
    .coefficient_write  (coefficient_write),
    .coefficient_address(coefficient_address),
    .coefficient_wdata  (coefficient_wdata),
    .coefficient_done   (coefficient_done),
    .coefficient_rdata  (coefficient_rdata),
    .mbist_busy         (mbist_busy)
  );

  top_registers u_top_registers (
    .clk_core    (clk_core),
    .rst_n       (region_reset_n[1]),
    .request     (register_request),
    .write       (register_write),
    .address     (register_address),
    .wdata_start (register_start),
    .done        (register_done),
    .error       (register_error),
    .rdata       (register_rdata),
    .epoch_tick  (epoch_tick_q),
    .record_drop (record_drop),
    .history_drop(history_drop),
    .word_sent   (word_sent),
    .partition_idle(partition_idle),
    .model_idle  (model_idle),
    .history_idle(history_idle),
    .mbist_start (mbist_start),
    .mbist_busy  (mbist_busy),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

endmodule
