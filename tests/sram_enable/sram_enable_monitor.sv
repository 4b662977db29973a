// Enable count of one SRAM, split by the slot that each enable serves.
module sram_enable_monitor #(
  parameter int KIND      = 0,               // 0 state, 1 lag, 2 coefficient, 3 history
  parameter int LAGS      = 12,
  parameter int SLOTS     = 24,
  parameter int ADDR_BITS = 9
) (
  input logic                 clk,
  input logic                 men,
  input logic                 bist_en,
  input logic                 bist_men,
  input logic [ADDR_BITS-1:0] addr,
  input logic [SLOTS-1:0]     live,
  input logic [SLOTS-1:0]     served,
  input logic                 register_open,
  input logic [ADDR_BITS-1:0] register_word
);

  localparam int REPORTED = 5;

  function automatic int slot_of(input int word);
    case (KIND)
      0: slot_of = word < 192 ? word / 8 : word < 216 ? word - 192 : word < 240 ? word - 216 : -1;
      1: slot_of = word < 24 * LAGS ? word / LAGS : -1;
      2: slot_of = word < 480 ? word / 5 : -1;
      default: slot_of = word < 480 ? word / 20 : word < 504 ? word - 480 : -1;
    endcase
  endfunction

  // COUNTS
  longint active_count = 0;
  longint drain_count = 0;
  longint register_count = 0;
  longint mbist_count = 0;
  longint idle_count = 0;
  longint edges = 0;
  int     slot;

  // The macro takes its enable from the BIST port while bist_en is 1.
  always @(posedge clk) begin
    edges++;
    if (bist_en === 1'b1) begin
      if (bist_men !== 1'b0) begin
        mbist_count++;
      end
    end else if (men !== 1'b0) begin
      slot = slot_of(int'(addr));
      if (register_open && addr == register_word) begin
        register_count++;
      end else if (slot >= 0 && live[slot]) begin
        active_count++;
      end else if (slot >= 0 && served[slot]) begin
        drain_count++;
      end else begin
        if (idle_count < REPORTED) begin
          $display("SRAM IDLE ENABLE %m at %0t: word %0d, slot %0d", $time, addr, slot);
        end
        idle_count++;
      end
    end
  end

  final begin
    $display("SRAM %m idle %0d active %0d drain %0d register %0d mbist %0d edges %0d", idle_count,
             active_count, drain_count, register_count, mbist_count, edges);
  end

endmodule
