source [file join [file dirname [info script]] common.tcl]
source $layout_dir/plan/access_plan.tcl

# the one-copy top with a Metal2 obstruction of the abstract's own just outside clk_core
open_top access
set inst [[ord::get_db_block] findInst [lindex $plan_copies 0 0]]
set master [$inst getMaster]
set pin [[$master findMTerm clk_core] getBBox]
set layer [[[ord::get_db] getTech] findLayer Metal2]
odb::dbBox_create $master $layer [expr {[$pin xMin] - 1000}] [$pin yMax] [expr {[$pin xMax] + 1000}] \
  [expr {[$pin yMax] + 2000}]

set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir
set report [open $bad_dir/pin_access.txt w]
check_pin_access "one copy shut in" $report $bad_dir/pin_access.log
close $report
