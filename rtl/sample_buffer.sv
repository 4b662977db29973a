// Sample port registers, ping-pong sample banks and the partition epoch count.
module sample_buffer (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,

  // SAMPLE PORT
  input  logic        smp_valid,
  input  logic [7:0]  smp_data,
  input  logic        smp_epoch,
  input  logic        smp_gap,

  // READ SIDE
  input  logic [3:0]      read_bank,      // copy n reads sample bits 2n+1:2n
  input  logic [3:0][5:0] read_index,
  output logic [7:0]  read_sample,
  output logic        bank_complete,
  output logic        ready_bank,
  output logic        ready_mark_valid,
  output logic [5:0]  ready_mark_index,

  // COUNTERS
  output logic        bank_dropped,
  output logic [23:0] epoch_number,
  output logic [31:0] block_count
);

  // PORT REGISTERS
  logic       valid_q;
  logic [7:0] data_q;
  logic       epoch_q;
  logic       gap_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q  <= '0;
      epoch_q <= 1'b0;
      gap_q   <= 1'b0;
    end else begin
      valid_q <= smp_valid;
      data_q  <= smp_data;
      epoch_q <= smp_epoch;
      gap_q   <= smp_gap;
    end
  end

  // FILL CLOCK
  logic clk_fill;

  clock_gate u_fill_gate (
    .clk        (clk_core),
    .enable     (valid_q | gap_q),
    .test_enable(test_mode),
    .gated_clk  (clk_fill)
  );

  // FILL CONTROL
  logic [5:0] fill_index;
  logic       fill_bank;
  logic [1:0] mark_valid;
  logic [5:0] mark_index [2];
  logic       mark_carried;             // mark of a dropped bank, waiting for the next bank

  always_ff @(posedge clk_fill or negedge rst_n) begin
    if (!rst_n) begin
      fill_index   <= '0;
      fill_bank    <= 1'b0;
      mark_valid   <= '0;
      mark_index[0] <= '0;
      mark_index[1] <= '0;
      mark_carried <= 1'b0;
      epoch_number <= '0;
      block_count  <= '0;
    end else if (gap_q) begin
      fill_index <= '0;
      if (fill_index != 6'd0 && mark_valid[fill_bank]) begin
        mark_carried <= 1'b1;
      end
    end else if (valid_q) begin
      fill_index <= fill_index + 6'd1;
      if (fill_index == 6'd63) begin
        fill_bank   <= ~fill_bank;
        block_count <= block_count + 32'd1;
      end
      if (epoch_q) begin
        epoch_number           <= epoch_number + 24'd1;
        mark_valid[fill_bank]  <= 1'b1;
        mark_index[fill_bank]  <= fill_index;
      end else if (fill_index == 6'd0) begin
        mark_valid[fill_bank]  <= mark_carried;
        mark_index[fill_bank]  <= 6'd0;
      end
      if (fill_index == 6'd0) begin
        mark_carried <= 1'b0;
      end
    end
  end

  // BANKS
  logic [7:0] bank [2][64];

  always_ff @(posedge clk_fill) begin
    if (valid_q) begin
      bank[fill_bank][fill_index] <= data_q;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_read
    assign read_sample[2 * n +: 2] = bank[read_bank[n]][read_index[n]][2 * n +: 2];
  end

  // READY BANK
  assign bank_complete    = valid_q && fill_index == 6'd63;
  assign ready_bank       = ~fill_bank;
  assign ready_mark_valid = mark_valid[~fill_bank];
  assign ready_mark_index = mark_index[~fill_bank];
  assign bank_dropped     = gap_q;

endmodule
