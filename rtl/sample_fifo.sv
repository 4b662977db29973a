// Sample FIFO carrying the four streams from clk_samp to the partitions' sample ports.
module sample_fifo (
  // WRITE SIDE
  input  logic        clk_samp,
  input  logic        rst_write_n,         // rst_samp_n or rst_core_n, released in clk_samp
  input  logic [31:0] samp_data,

  // READ SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        epoch_tick,          // registered at the port
  output logic [3:0]  smp_valid,
  output logic [31:0] smp_data,            // partition p in 8p+7:8p
  output logic [3:0]  smp_epoch,
  output logic [3:0]  smp_gap
);

  // WRITE SIDE
  logic        writer_reset;
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_samp;
  logic        full;
  logic        write_enable;
  logic [3:0]  write_binary_next;
  logic [7:0][31:0] entry;

  // The flag is a flop of its own so that the crossing starts from a register.
  always_ff @(posedge clk_samp or negedge rst_write_n) begin
    if (!rst_write_n) begin
      writer_reset <= 1'b1;
    end else begin
      writer_reset <= 1'b0;
    end
  end

  assign full = write_gray == {~read_gray_samp[3:2], read_gray_samp[1:0]};
  assign write_enable = !writer_reset && !full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge clk_samp or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge clk_samp) begin
    for (int i = 0; i < 8; i++) begin
      if (write_enable && write_binary[2:0] == 3'(i)) begin
        entry[i] <= samp_data;
      end
    end
  end

  // READ SIDE
  logic        writer_reset_core;
  logic        writer_reset_seen;
  logic [3:0]  write_gray_core;
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_binary_next;
  logic        read_enable;
  logic        gap;
  logic        mark;
  logic        tick_pending;
  logic [31:0] read_word;

  // The flag takes two stages and the pointer four, so a write-side reset is
  // seen before its cleared pointer reaches the empty test.
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_writer_reset_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (writer_reset),
    .q    (writer_reset_core)
  );

  for (genvar i = 0; i < 4; i++) begin : g_write_pointer_sync
    sync_bit #(.STAGES(4)) u_sync (
      .clk  (clk_core),
      .rst_n(rst_core_n),
      .d    (write_gray[i]),
      .q    (write_gray_core[i])
    );
  end

  assign read_enable = !writer_reset_core && read_gray != write_gray_core;
  assign read_binary_next = read_binary + 4'd1;
  assign read_word = entry[read_binary[2:0]];
  assign gap = writer_reset_core && !writer_reset_seen;
  assign mark = tick_pending || epoch_tick;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (writer_reset_core) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Read pointer back to the write side
  for (genvar i = 0; i < 4; i++) begin : g_read_pointer_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk  (clk_samp),
      .rst_n(rst_write_n),
      .d    (read_gray[i]),
      .q    (read_gray_samp[i])
    );
  end

  // No gap after a core reset, since the partitions are reset with it
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      writer_reset_seen <= 1'b1;
      tick_pending <= 1'b0;
    end else begin
      writer_reset_seen <= writer_reset_core;
      tick_pending <= mark && !read_enable;
    end
  end

  // PARTITION SAMPLE PORTS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      smp_valid <= '0;
      smp_epoch <= '0;
      smp_gap <= '0;
    end else begin
      smp_valid <= {4{read_enable}};
      smp_epoch <= {4{read_enable && mark}};
      smp_gap <= {4{gap}};
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_enable) begin
      smp_data <= read_word;
    end
  end

endmodule
