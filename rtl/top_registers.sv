// Top registers: identity, epoch ticks, MBIST control and the observation counters.
module top_registers (
  input  logic        clk_core,
  input  logic        rst_n,

  // REGISTER BUS
  input  logic        request,
  input  logic        write,
  input  logic [11:0] address,
  input  logic        wdata_start,        // write data bit 0
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,

  // EVENTS
  input  logic        epoch_tick,
  input  logic [3:0]  record_drop,
  input  logic [3:0]  history_drop,
  input  logic        word_sent,

  // MBIST
  input  logic [3:0]  partition_idle,      // every slot of partition p IDLE
  input  logic        model_idle,
  input  logic [3:0]  history_idle,
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [4:0]  mbist_fail
);

  localparam logic [31:0] ID = 32'h4852_4F54;

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_TICKS         = 12'h001;
  localparam logic [11:0] ADDRESS_MBIST         = 12'h002;
  localparam logic [11:0] ADDRESS_RECORD_DROPS0 = 12'h010;
  localparam logic [11:0] ADDRESS_RECORD_DROPS1 = 12'h011;
  localparam logic [11:0] ADDRESS_HISTORY_DROPS = 12'h012;
  localparam logic [11:0] ADDRESS_WORDS_SENT    = 12'h013;

  // COUNTERS
  logic [23:0]      ticks;
  logic [3:0][15:0] record_drops;
  logic [15:0]      history_drops;
  logic [31:0]      words_sent;
  logic [2:0]       history_drop_count;
  logic [16:0]      history_drops_sum;

  assign history_drop_count = 3'(history_drop[0]) + 3'(history_drop[1])
                            + 3'(history_drop[2]) + 3'(history_drop[3]);
  assign history_drops_sum = {1'b0, history_drops} + 17'(history_drop_count);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ticks <= '0;
    end else if (epoch_tick && ticks != '1) begin
      ticks <= ticks + 24'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      record_drops <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (record_drop[p] && record_drops[p] != '1) begin
          record_drops[p] <= record_drops[p] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      history_drops <= '0;
    end else if (history_drop_count != 3'd0) begin
      history_drops <= history_drops_sum[16] ? 16'hFFFF : history_drops_sum[15:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      words_sent <= '0;
    end else if (word_sent) begin
      words_sent <= words_sent + 32'd1;
    end
  end

  // ACCESS
  logic        chip_idle;
  logic        start_request;
  logic        start_allowed;
  logic [31:0] read_value;
  logic        read_error;

  assign chip_idle = partition_idle == 4'hF && model_idle && history_idle == 4'hF;
  assign start_request = write && address == ADDRESS_MBIST && wdata_start;
  assign start_allowed = chip_idle && !mbist_busy;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (address)
      ADDRESS_ID:            read_value = ID;
      ADDRESS_TICKS:         read_value = {8'd0, ticks};
      ADDRESS_MBIST:         read_value = {25'd0, mbist_fail, mbist_done, mbist_busy};
      ADDRESS_RECORD_DROPS0: read_value = {record_drops[1], record_drops[0]};
      ADDRESS_RECORD_DROPS1: read_value = {record_drops[3], record_drops[2]};
      ADDRESS_HISTORY_DROPS: read_value = {16'd0, history_drops};
      ADDRESS_WORDS_SENT:    read_value = words_sent;
      default:               read_error = 1'b1;
    endcase
  end

  // Writes are taken by MBIST only
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
      mbist_start <= 1'b0;
    end else begin
      done <= request;
      mbist_start <= 1'b0;
      if (request) begin
        if (write) begin
          error <= address != ADDRESS_MBIST || (start_request && !start_allowed);
          mbist_start <= start_request && start_allowed;
          rdata <= '0;
        end else begin
          error <= read_error;
          rdata <= read_error ? 32'd0 : read_value;
        end
      end
    end
  end

endmodule
