source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# a new cell takes over each flop's nets, name and group, because the scan
# masters have two pins more and cannot be swapped in place
set swap [dict create {*}$scan_swap]
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $swap $master_name]} { continue }
  set name [$inst getName]
  set group [$inst getGroup]
  set scan_master [$db findMaster [dict get $swap $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SCE] connect $scan_en
  if {$group ne "NULL"} { $group addInst $scan_inst }
  dict incr swapped $master_name
}
dict for {master_name count} $swapped {
  puts "scan swap: $count $master_name to [dict get $swap $master_name]"
}

save_stage 2_scan
