# test top of three copies, read after flow/settings.tcl
set top_design testtop
set access_design testtop_access
set copy_master revelstoke_each

# routing
# the block's own tracks, flow/floorplan.tcl's pitches on Metal1 to Metal5
set track_layers Metal1-Metal5
# Metal1 stays free, because the top holds no cells and every copy pin is on
# Metal2 or Metal3.
set top_signal_layers Metal2-Metal5
set track_share 0.5

# channels and margins
# Exit pins of a channel sit on every second Metal3 track, and every net
# keeps ten tracks off the copies' edges, which are blocked on every layer.
set exit_pitch_tracks 2
set clearance_tracks 10

# nets from copy to copy, each soft-symbol output to a sample input below it
# These run some 650 um along a channel from a weak output, so they keep
# their neighbours on the channel's layers further off than the minimum
# spacing, to hold their coupling down.
set link_inputs smp_*
set link_spacing 0.84

# supply trunks in the side margins, VSS outside VDD
set trunk_layer TopMetal1
set stub_layer TopMetal2
set trunk_width 10.0
set trunk_via TopVia2EWNS

# drivers of the top inputs
# The first rule whose route, copy pin and largest pin capacitance (pF, in the
# slow functional model) match a port gives its buffer. Light pins on the
# short straight nets take the weakest buffer, because a stronger one gives
# less than the 0.02 ns that the models are checked down to at the fast
# corner. Every driver's own input switches in 0.1 ns.
set input_drivers {
  straight * 0.03 sg13g2_buf_1
  straight * 1 sg13g2_buf_4
  channel clk_* 1 sg13g2_buf_16
  channel * 1 sg13g2_buf_4
}
set driver_input_transition 0.1
