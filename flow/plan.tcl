package require json
set plan_channel [open $::env(PLAN_FILE)]
set plan [json::json2dict [read $plan_channel]]
close $plan_channel
