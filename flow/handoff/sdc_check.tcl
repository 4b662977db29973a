foreach library $::env(LIBERTY_slow) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_OUT)/$::env(HANDOFF_DESIGN).v
link_design $::env(HANDOFF_DESIGN)

puts "HANDOFF SDC READ $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
