source [file join [file dirname [info script]] .. flow common.tcl]

# the routed start layout as a plain listing for the netlist patch
read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set file [open $::env(ECO_LISTING) w]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [plain_name $net]}]
  puts $file "port [plain_name $bterm] [$bterm getIoType] $net_name"
}

foreach net [$block getNets] {
  puts $file "net [plain_name $net] [$net getSigType] [expr {[$net isSpecial] ? 1 : 0}]"
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $file "inst [plain_name $inst] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set io [$iterm getIoType]
    puts $file "pin [plain_name $inst] [[$iterm getMTerm] getName] $io [plain_name $net]"
  }
}
close $file
