source [file join [file dirname [info script]] common.tcl]
source $layout_dir/plan/plan.tcl

open_top 3_grid
set_routing_layers -signal $plan_signal_layers

# wide spacing on the runs of the nets from copy to copy along the channels
if {[llength $plan_links]} {
  create_ndr -name link -spacing $plan_link_spacing
  foreach net $plan_links {
    assign_ndr -ndr link -net $net
  }
}

# without Liberty the nets carry no timing
global_route -critical_nets_percentage 0 -congestion_report_file $layout_dir/reports/congestion.rpt -verbose
save_stage 4_groute
