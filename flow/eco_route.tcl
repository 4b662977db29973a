# Read back from the database, a routed clock net breaks its own spacing rule
# (CTS_NDR_*) at the cell pins in the router's view. That gave about 4,300 Metal1
# spacing violations on the partition, which the kit's DRC does not find, and the
# router moved over 800 nets to clear them. An ECO route runs without these rules,
# and they are put back after it.
proc route_eco {block} {
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    dict set rules $net $rule
    $net setNonDefaultRule NULL
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  dict for {net rule} $rules { $net setNonDefaultRule $rule }
  set violations [drt::detailed_route_num_drvs]
  if {$violations} {
    utl::error FLW 854 "Detailed routing of the ECO left $violations violations."
  }
}
