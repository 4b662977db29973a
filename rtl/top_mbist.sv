// March C- control of the five top memories, run in parallel.
module top_mbist (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [4:0]   fail,               // coefficient, hist0 to hist3

  // MEMORY BIST PORTS
  output logic [4:0]   func_block,
  output logic [4:0]   bist_en,
  output logic [4:0]   bist_men,
  output logic [4:0]   bist_wen,
  output logic [4:0]   bist_ren,
  output logic [44:0]  bist_addr,          // memory m in 9m+8:9m
  output logic [319:0] bist_din,           // memory m in 64m+63:64m
  input  logic [319:0] bist_dout           // registered once at each memory by its own client
);

  logic [4:0]   engine_busy;
  logic [4:0]   engine_done;
  logic         mbist_clk;

  // ENGINE CLOCK
  // The engines are clocked from a start until their run ends. An engine's
  // busy flag covers its last compare, and an idle engine holds every output.
  clock_gate u_clock_gate (
    .clk        (clk_core),
    .enable     (start || busy),
    .test_enable(test_mode),
    .gated_clk  (mbist_clk)
  );

  for (genvar m = 0; m < 5; m++) begin : g_engine
    mbist_engine #(
      .ADDR_BITS(9),
      .WORDS    (512)
    ) u_engine (
      .clk       (mbist_clk),
      .rst_n     (rst_n),
      .start     (start),
      .busy      (engine_busy[m]),
      .done      (engine_done[m]),
      .fail      (fail[m]),
      .func_block(func_block[m]),
      .bist_en   (bist_en[m]),
      .bist_men  (bist_men[m]),
      .bist_wen  (bist_wen[m]),
      .bist_ren  (bist_ren[m]),
      .bist_addr (bist_addr[9*m +: 9]),
      .bist_din  (bist_din[64*m +: 64]),
      .bist_dout (bist_dout[64*m +: 64])
    );
  end

  assign busy = engine_busy != 5'd0;
  assign done = engine_done == 5'h1F;

endmodule
