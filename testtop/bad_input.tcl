source [file join [file dirname [info script]] common.tcl]
source $layout_dir/plan/plan.tcl

set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir
set block_name [lindex $plan_copies 0 0]

# closed: the abstract's TopMetal2 obstruction over the whole outline, as before the openings
# short: a supply shape on the exit pin of copy1_clk_core, which no route can clear
if {$::env(BAD_INPUT) eq "closed"} {
  open_top 2_pins
  set master [[[ord::get_db_block] findInst $block_name] getMaster]
  odb::dbBox_create $master [[[ord::get_db] getTech] findLayer $plan_stub_layer] 0 0 \
    [$master getWidth] [$master getHeight]
  write_db $bad_dir/2_pins.odb
} elseif {$::env(BAD_INPUT) eq "short"} {
  open_top 4_groute
  set block [ord::get_db_block]
  set pin [[$block findBTerm copy1_clk_core] getBBox]
  set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer Metal3] [$pin xMin] [$pin yMin] \
    [$pin xMax] [$pin yMax] STRIPE
  write_db $bad_dir/4_groute.odb
} else {
  error "unknown bad input $::env(BAD_INPUT)"
}
