// Empty partition, so that the top's own chains shift without the partition netlist.
module harar_part (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        smp_valid,
  input  wire [7:0]  smp_data,
  input  wire        smp_epoch,
  input  wire        smp_gap,
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [11:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire        cfg_err,
  output wire [31:0] cfg_rdata,
  input  wire        mdl_valid,
  input  wire [4:0]  mdl_slot,
  input  wire [31:0] mdl_carrier_rate,
  input  wire [31:0] mdl_code_rate,
  output wire        mdl_ready,
  output wire        trk_valid,
  output wire [63:0] trk_data,
  output wire [23:0] trk_active,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

endmodule
