// Access count of one SRAM macro at its clock pins, for the memory power figures.
module memory_access_counter (
  input wire clk,
  input wire men,
  input wire wen,
  input wire ren,
  input wire bist_clk,
  input wire bist_en,
  input wire bist_men,
  input wire bist_wen,
  input wire bist_ren
);

  // WINDOW
  real from_ns = 0;
  initial begin
    if (!$value$plusargs("memory_from_ns=%f", from_ns)) from_ns = 0;
  end

  // FUNCTIONAL PORT
  longint edges = 0;
  longint reads = 0;
  longint writes = 0;
  longint write_throughs = 0;
  longint enabled_only = 0;
  longint unknown = 0;
  realtime first_access = -1;
  realtime last_access = -1;

  // BIST PORT
  longint bist_reads = 0;
  longint bist_writes = 0;
  longint bist_write_throughs = 0;

  // PIN DUTY
  realtime men_high = 0;
  realtime wen_high = 0;
  realtime ren_high = 0;
  realtime men_since = -1;
  realtime wen_since = -1;
  realtime ren_since = -1;

  function automatic realtime high_time(input realtime since);
    realtime start = since > from_ns ? since : from_ns;
    return $realtime > start ? $realtime - start : 0;
  endfunction

  // The macro takes every pin of its BIST port while bist_en is 1, so an
  // edge counts on exactly one port, as in the kit's model.
  always @(posedge clk) if ($realtime >= from_ns) begin
    edges++;
    if (bist_en !== 1'b1) begin
      if (men === 1'b1) begin
        if (wen === 1'b1 || ren === 1'b1) begin
          if (first_access < 0) first_access = $realtime;
          last_access = $realtime;
        end
        if (wen === 1'b1 && ren === 1'b1) write_throughs++;
        else if (wen === 1'b1) writes++;
        else if (ren === 1'b1) reads++;
        else if (wen === 1'b0 && ren === 1'b0) enabled_only++;
        else unknown++;
      end else if (men !== 1'b0) begin
        unknown++;
      end
    end
  end

  always @(posedge bist_clk) if ($realtime >= from_ns) begin
    if (bist_en === 1'b1 && bist_men === 1'b1) begin
      if (bist_wen === 1'b1 && bist_ren === 1'b1) bist_write_throughs++;
      else if (bist_wen === 1'b1) bist_writes++;
      else if (bist_ren === 1'b1) bist_reads++;
    end
  end

  always @(men) begin
    if (men !== 1'b1 && men_since >= 0) men_high += high_time(men_since);
    men_since = men === 1'b1 ? $realtime : -1;
  end

  always @(wen) begin
    if (wen !== 1'b1 && wen_since >= 0) wen_high += high_time(wen_since);
    wen_since = wen === 1'b1 ? $realtime : -1;
  end

  always @(ren) begin
    if (ren !== 1'b1 && ren_since >= 0) ren_high += high_time(ren_since);
    ren_since = ren === 1'b1 ? $realtime : -1;
  end

  final begin
    if (men === 1'b1 && men_since >= 0) men_high += high_time(men_since);
    if (wen === 1'b1 && wen_since >= 0) wen_high += high_time(wen_since);
    if (ren === 1'b1 && ren_since >= 0) ren_high += high_time(ren_since);
    $display("MEMORY %m edges %0d reads %0d writes %0d write_throughs %0d enabled_only %0d unknown %0d bist_reads %0d bist_writes %0d bist_write_throughs %0d men_high_ns %.3f wen_high_ns %.3f ren_high_ns %.3f first_access_ns %.3f last_access_ns %.3f from_ns %.3f time_ns %.3f",
             edges, reads, writes, write_throughs, enabled_only, unknown, bist_reads, bist_writes,
             bist_write_throughs, men_high, wen_high, ren_high, first_access, last_access, from_ns, $realtime - from_ns);
  end

endmodule

module memory_access_bind;

  bind RM_IHPSG13_1P_256x64_c2_bm_bist memory_access_counter u_memory_access (
    .clk     (A_CLK),
    .men     (A_MEN),
    .wen     (A_WEN),
    .ren     (A_REN),
    .bist_clk(A_BIST_CLK),
    .bist_en (A_BIST_EN),
    .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN),
    .bist_ren(A_BIST_REN)
  );

  bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_access_counter u_memory_access (
    .clk     (A_CLK),
    .men     (A_MEN),
    .wen     (A_WEN),
    .ren     (A_REN),
    .bist_clk(A_BIST_CLK),
    .bist_en (A_BIST_EN),
    .bist_men(A_BIST_MEN),
    .bist_wen(A_BIST_WEN),
    .bist_ren(A_BIST_REN)
  );

endmodule
