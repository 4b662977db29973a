source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/report_cells.tcl

# The register arrivals come from the same measurement that the port budgets use.
source /opt/signoff/sdc.tcl

# CORNER TIMING
proc report_corner_timing {stage} {
  set summary [open $::env(REPORTS_DIR)/timing_corners.txt a]
  foreach corner {slow fast} {
    set setup_wns [sta::worst_slack -max -scene $corner]
    set setup_tns [sta::total_negative_slack -max -scene $corner]
    set hold_wns [sta::worst_slack -min -scene $corner]
    set hold_tns [sta::total_negative_slack -min -scene $corner]
    puts $summary [format "%-14s %-5s setup_wns %8.3f  setup_tns %10.3f  hold_wns %8.3f  hold_tns %10.3f" \
      $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    utl::info FLW 831 [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns." \
      $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  close $summary
}

# CLOCK ARRIVALS
# Spread and mean of the core clock at the registers, at the memories and at the
# registers on port paths, for each corner.
proc arrival_range {pins corner} {
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise 1]
    if {[dict exists $arrivals clk_core $corner]} {
      lappend times [sta::time_sta_ui [dict get $arrivals clk_core $corner]]
    }
  }
  if {![llength $times]} {
    return [list 0 0.0 0.0 0.0]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# Flops that take an input port or drive an output port through buffers alone.
# The reset, scan and test ports reach every flop and are left out.
proc port_flops {} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {clk_core rst_core_n scan_en test_mode} || [string match scan_* [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set direction [$iterm getIoType]
        if {[$bterm getIoType] eq "INPUT" ? $direction ne "INPUT" : $direction ne "OUTPUT"} {
          continue
        }
        set inst [$iterm getInst]
        switch -glob -- [[$inst getMaster] getName] {
          sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {
            set next [$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]]
            if {$next eq "NULL"} { set next [$inst findITerm Y] }
            if {[$next getNet] ne "NULL"} { lappend nets [$next getNet] }
          }
          sg13g2_*df* { dict set flops [string map {\\ ""} [$inst getName]] 1 }
        }
      }
    }
  }
  return $flops
}

# Flops whose reset pin is driven, not tied. The reset port times them all, so
# sign-off counts them among the registers on port paths.
proc reset_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    set driver [[$reset getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set flops [string map {\\ ""} [$inst getName]] 1
  }
  return $flops
}

proc report_clock_tree {stage} {
  set registers [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]]
  set memories [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_CLK"]
  set flops [port_flops]
  set port_registers [lmap pin $registers {
    expr {[dict exists $flops [string map {\\ ""} [regsub {/[^/]*$} [sta::get_full_name $pin] ""]]] ? $pin : [continue]}
  }]

  set resets [reset_flops]
  set reset_registers [lmap pin $registers {
    expr {[dict exists $resets [string map {\\ ""} [regsub {/[^/]*$} [sta::get_full_name $pin] ""]]] ? $pin : [continue]}
  }]

  set report [open $::env(REPORTS_DIR)/clock_$stage.txt w]
  set summary [open $::env(REPORTS_DIR)/clock_summary.txt a]
  foreach corner {slow fast} {
    lassign [arrival_range $registers $corner] count earliest latest mean
    lassign [arrival_range $memories $corner] memory_count memory_earliest memory_latest
    lassign [arrival_range $port_registers $corner] port_count port_earliest port_latest
    lassign [arrival_range $reset_registers $corner] reset_count reset_earliest reset_latest
    set line [format "%-14s %-5s registers %5d  latency %.3f to %.3f  mean %.3f  skew %.3f  memories %.3f to %.3f  port registers %d from %+.3f to %+.3f  reset registers %d from %+.3f to %+.3f of the mean" \
      $stage $corner $count $earliest $latest $mean [expr {$latest - $earliest}] \
      $memory_earliest $memory_latest $port_count [expr {$port_earliest - $mean}] [expr {$port_latest - $mean}] \
      $reset_count [expr {$reset_earliest - $mean}] [expr {$reset_latest - $mean}]]
    puts $report $line
    puts $summary $line
    utl::info FLW 832 $line
  }
  close $summary
  close $report

  sta::redirect_file_append_begin $::env(REPORTS_DIR)/clock_$stage.txt
  report_clock_skew -setup -digits 3
  report_clock_skew -hold -digits 3
  report_clock_latency -digits 3
  sta::redirect_file_end
}

# UTILIZATION
# Cells and memories over the core, fill and decap left out.
proc report_utilization {stage} {
  lassign [report_cells $stage] cell_area macro_area
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / [$block getDbUnitsPerMicron] ** 2}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  utl::info FLW 833 [format "%s: cell area %.0f um2, utilization %.1f%%." $stage $cell_area $utilization]
}
