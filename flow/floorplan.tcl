source [file join [file dirname [info script]] common.tcl]

read_layers
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} { return [expr {[um [$master getWidth]] * [um [$master getHeight]]}] }

# area of a cell once its flop is swapped for the scan flop
set swap [dict create {*}$scan_swap]
proc scan_area {master} {
  set name [$master getName]
  if {[dict exists $::swap $name]} { set master [$::db findMaster [dict get $::swap $name]] }
  return [master_area $master]
}

# netlist area
set cell_area 0.0
set sram_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    set scan_growth [expr {$scan_growth + [scan_area $master] - [master_area $master]}]
  }
}

# core size, fixed at RTL freeze
set core_site [[lindex [$db getLibs] 0] findSite $site]
set site_width [um [$core_site getWidth]]
set row_height [um [$core_site getHeight]]
foreach {name length pitch} [list core_width $core_width $site_width core_height $core_height $row_height] {
  if {abs($length / $pitch - round($length / $pitch)) > 1e-6} {
    error "the frozen $name of $length um is off the $pitch um grid"
  }
}

# the sram row must fit, with two halos in every gap but the channel
set row_width $channel_width
set srams {}
set sram_entries [sram_entries]
foreach entry $sram_entries {
  if {$entry eq "channel"} { continue }
  lassign $entry label master_name pattern
  set inst [find_sram $master_name $pattern]
  dict set srams $label $inst
  set row_width [expr {$row_width + [um [[$inst getMaster] getWidth]]}]
}
set row_width [expr {$row_width + 2 * $macro_halo * ([dict size $srams] - 2)}]
if {$core_width < $row_width} {
  error "the sram row needs a core of $row_width um"
}

# margins on the site grid, which also keeps the rows on the Metal1 tracks
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
if {abs($die_width - $aspect_ratio * $die_height) > $site_width} {
  error [format "the die of %.2f x %.2f um is not %s:1 within one site" $die_width $die_height $aspect_ratio]
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, srams %.0f um2" $cell_area $scan_growth $sram_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.3f" \
  $die_width $die_height $core_width $core_height \
  [expr {($cell_area + $scan_growth + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
read_timing

# sram row
# the srams east of the channel sit flush from the east edge, the channel
# follows, and those west of it spread from the west edge to the channel
proc snap {value} { return [expr {floor($value / $::site_width) * $::site_width}] }
proc width_of {label} { return [um [[[dict get $::srams $label] getMaster] getWidth]] }
proc height_of {label} { return [um [[[dict get $::srams $label] getMaster] getHeight]] }

set channel_at [lsearch -exact $sram_entries channel]
set west [lrange $sram_entries 0 [expr {$channel_at - 1}]]
set east [lrange $sram_entries [expr {$channel_at + 1}] end]

set x $core_x1
foreach entry [lreverse $east] {
  set label [lindex $entry 0]
  set x [snap [expr {$x - [width_of $label]}]]
  dict set sram_x $label $x
  set x [expr {$x - 2 * $macro_halo}]
}
set channel_x1 [expr {$x + 2 * $macro_halo}]
set channel_x0 [expr {$channel_x1 - $channel_width}]

set west_width 0.0
foreach entry $west { set west_width [expr {$west_width + [width_of [lindex $entry 0]]}] }
set gap [expr {($channel_x0 - $core_x0 - $west_width) / max(1, [llength $west] - 1)}]
set x $core_x0
foreach entry $west {
  set label [lindex $entry 0]
  dict set sram_x $label [snap $x]
  set x [expr {$x + [width_of $label] + $gap}]
}

set sram_y0 $core_y1
dict for {label inst} $srams {
  set y [expr {$core_y1 - [height_of $label]}]
  set sram_y0 [expr {min($sram_y0, $y)}]
  place_macro -macro_name [$inst getName] -location [list [dict get $sram_x $label] $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.2f %.2f" $label [$inst getName] [dict get $sram_x $label] $y]
}

# halos
dict for {label inst} $srams {
  set x0 [dict get $sram_x $label]
  set y0 [expr {$core_y1 - [height_of $label]}]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max($core_x0, $x0 - $macro_halo)}] [expr {$y0 - $macro_halo}] \
    [expr {min($core_x1, $x0 + [width_of $label] + $macro_halo)}] $core_y1]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# sample channel, for the sample input registers alone
set sample_registers {}
foreach pin [get_fanout -from [get_ports smp_*] -endpoints_only -flat] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [lsearch -exact $sample_registers $inst] < 0} {
    lappend sample_registers $inst
  }
}
set region [odb::dbRegion_create $block sample_channel]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [expr {round(($channel_x0 + $macro_halo) * $dbu)}] [expr {round($sram_y0 * $dbu)}] \
  [expr {round(($channel_x1 - $macro_halo) * $dbu)}] [expr {round($core_y1 * $dbu)}]
set group [odb::dbGroup_create $region sample_channel]
foreach inst $sample_registers { $group addInst $inst }
puts "floorplan: [llength $sample_registers] sample input registers in the channel"

# lanes, west to east under the read-data band
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [plain_name $inst] -> lane]} {
    dict lappend lanes $lane $inst
  }
}
set lane_count [dict size $lanes]
if {$lane_count > 0} {
  set band_x0 [expr {[dict get $sram_x $west_column_end] + [width_of $west_column_end] + $macro_halo}]
  set band_y1 [expr {$sram_y0 - $macro_halo - $staging_band}]
  set slot [expr {($core_x1 - $band_x0) / $lane_count}]
  set lane_area 0.0
  dict for {lane insts} $lanes {
    set area 0.0
    foreach inst $insts { set area [expr {$area + [scan_area [$inst getMaster]]}] }
    set lane_area [expr {max($lane_area, $area)}]
  }
  set band_height [expr {ceil($lane_area / ($slot * $lane_density) / $row_height) * $row_height}]
  set band_y0 [expr {max($core_y0, $band_y1 - $band_height)}]
  dict for {lane insts} $lanes {
    set x0 [expr {$band_x0 + $lane * $slot}]
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
      [expr {round(($x0 + $slot) * $dbu)}] [expr {round($band_y1 * $dbu)}]
    set group [odb::dbGroup_create $region lane_$lane]
    foreach inst $insts { $group addInst $inst }
  }
  puts [format "floorplan: %d lanes in %.1f um slots, band %.1f to %.1f um" $lane_count $slot $band_y0 $band_y1]
}

save_stage 1_floorplan
