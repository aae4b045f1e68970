source [file join [file dirname [info script]] .. flow common.tcl]

# the patch's nets and cells at one corner: routed length, load, worst
# transition, and the worst paths through the spare cells it uses
set corner $::env(ECO_CORNER)
set libraries {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set sram_libraries {
  slow slow_1p08V_125C.lib
  typ typ_1p20V_25C.lib
  fast fast_1p32V_m55C.lib
}
read_liberty $kit_dir/sg13g2_stdcell/lib/[dict get $libraries $corner]
foreach cell $sram_cells {
  read_liberty $kit_dir/sg13g2_sram/lib/${cell}_[dict get $sram_libraries $corner]
}
set ::clock_tree_built 1
read_db $layout_dir/12_final.odb
read_timing
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing

set used {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match spare_* $name] || [string match *_tie_* $name]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 && ![string match *_flop_q [plain_name $net]] || \
          ([string match *_flop $name] && [[$inst findITerm D] getNet] ne $net)} {
        lappend used $name
      }
    }
  }
}

set file [open $layout_dir/reports/eco_nets_$corner.txt w]
puts $file "corner $corner, [llength $used] spare cells in use: [lsort $used]"
puts $file [format "%-40s %10s %6s %12s" net length_um loads slew_max_ns]
set names [split [string trim [read [open $layout_dir/eco_nets.txt]]] \n]
foreach name $names {
  set net [get_nets -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {$net eq ""} { continue }
  set db_net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
  set length 0
  set wire [$db_net getWire]
  if {$wire ne "NULL"} { set length [um [$wire getLength]] }
  set worst 0.0
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    incr loads
    set slew [get_property $pin slew_max]
    if {$slew eq "" } { continue }
    set worst [expr {max($worst, $slew)}]
  }
  puts $file [format "%-40s %10.1f %6d %12.3f" $name $length $loads $worst]
}

# worst setup and hold through the spare cells in use
set pins {}
foreach name $used {
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] { lappend pins $pin }
}
puts $file ""
foreach side {max min} {
  set path ""
  foreach candidate [find_timing_paths -through $pins -path_delay $side -group_path_count 10 -sort_by_slack] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
  }
  if {$path eq ""} {
    puts $file "$side: no path through the spare cells"
  } else {
    puts $file [format "%s: worst slack %.3f ns through the spare cells, from %s to %s" $side \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $file
