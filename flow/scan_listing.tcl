source [file join [file dirname [info script]] common.tcl]

if {![info exists view_name]} { set view_name $design }
if {[info exists ::env(SCAN_DEF)]} {
  read_layers
  read_def $::env(SCAN_DEF)
} else {
  read_db $layout_dir/12_final.odb
}
set block [ord::get_db_block]
set scan_masters [dict values [dict create {*}$scan_swap]]

proc repeater_output {inst} {
  if {![regexp {^sg13g2_(buf|inv|dlygate)\w*$} [[$inst getMaster] getName]]} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# scan inputs, latch inputs and scan outputs behind a net, with the
# inversion on the way
proc scan_stages {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue end] net inverted
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain_name $bterm]]} {
        lappend found [list port [plain_name $bterm] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master in $::scan_masters && $pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {$master eq $::lockup_latch && $pin eq "D"} {
        lappend found [list latch $inst $inverted]
      } else {
        set output [repeater_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv* $master]}]]
        }
      }
    }
  }
  return $found
}

# trace every chain, stopping at the first fault
set faults {}
set chains {}
set on_chain {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set port "scan_in\[$k\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "chain $k: $port is missing or open"
    continue
  }
  set net [$bterm getNet]
  set members {}
  set inverted 0
  set end ""
  while {1} {
    set stages [scan_stages $net]
    if {[llength $stages] != 1} {
      set after [expr {[llength $members] > 0 ? [plain_name [lindex $members end 1]] : $port}]
      set what [expr {[llength $stages] == 0 ? "reaches no scan input" : "forks into [llength $stages] scan inputs"}]
      lappend faults "chain $k: the net after $after $what"
      break
    }
    lassign [lindex $stages 0] kind object flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain $object]} {
      lappend faults "chain $k: [plain_name $object] is reached twice"
      break
    }
    dict set on_chain $object $k
    if {$kind eq "flop"} {
      set domain [clock_source [[$object findITerm CLK] getNet]]
    } else {
      set domain [clock_source [[$object findITerm GATE_N] getNet]]
    }
    if {$domain eq "unknown"} {
      lappend faults "chain $k: the clock port of [plain_name $object] is not found"
    }
    lappend members [list $kind $object $domain]
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $k: the output of [plain_name $object] is open"
      break
    }
  }
  if {$end eq ""} { continue }
  if {$end ne "scan_out\[$k\]"} {
    lappend faults "chain $k: $port ends at $end"
  }
  lappend chains [list $k $port $end $inverted $members]
}

# domains in shift order, and the lockup latches between them
set rows {}
set latch_rows {}
set total 0
foreach chain $chains {
  lassign $chain k port end inverted members
  set runs {}
  set flops 0
  set previous ""
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] kind inst domain
    if {$kind eq "latch"} {
      if {$index == 0 || $index == [llength $members] - 1} {
        lappend faults "chain $k: lockup latch [plain_name $inst] is not between two flops"
        continue
      }
      set before [lindex $members [expr {$index - 1}] 1]
      set after [lindex $members [expr {$index + 1}] 1]
      lappend latch_rows [list $k [plain_name $inst] $flops [plain_name $before] [plain_name $after]]
      continue
    }
    incr flops
    if {$domain ne $previous} {
      if {$previous ne "" && [lindex $members [expr {$index - 1}] 0] ne "latch"} {
        lappend faults "chain $k: $previous to $domain at [plain_name $inst] without a lockup latch"
      }
      lappend runs [list $domain 0]
      set previous $domain
    }
    lset runs end 1 [expr {[lindex $runs end 1] + 1}]
  }
  incr total $flops
  set domains [join [lmap run $runs { join $run " " }] ", "]
  lappend rows [list $k $port $end $flops [expr {$inverted ? "inverted" : "same"}] $domains]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} { incr scan_flops }
}
if {[llength $faults] == 0 && $total != $scan_flops} {
  lappend faults "[expr {$scan_flops - $total}] of $scan_flops scan flops are on no chain"
}

if {[llength $faults] > 0} {
  foreach fault $faults { puts "FAIL $fault" }
  error "scan listing: [llength $faults] faults, no listing written"
}

# listing
set listing $::env(SCAN_LISTING)
file mkdir [file dirname $listing]
set file [open $listing.tmp w]
puts $file "# scan chains of $view_name, traced from scan_in to scan_out in the routed layout"
puts $file "# shift with scan_mode and scan_en at 1 and the tester clock on clk_core and clk_fab"
puts $file ""
puts $file [format "%-5s  %-11s  %-12s  %5s  %-8s  %s" chain "scan in" "scan out" flops polarity "clock domains from scan in"]
foreach row $rows {
  puts $file [format "%-5s  %-11s  %-12s  %5d  %-8s  %s" {*}$row]
}
puts $file ""
puts $file "# lockup latches, each after the given number of flops of its chain"
puts $file [format "%-5s  %-16s  %5s  %s" chain latch after "last flop before / first flop after"]
foreach row $latch_rows {
  lassign $row k latch position before after
  puts $file [format "%-5s  %-16s  %5d  %s" $k $latch $position $before]
  puts $file [format "%-5s  %-16s  %5s  %s" "" "" "" $after]
}
puts $file ""
puts $file "# scan flops: $total on $scan_chains chains"
puts $file "# lockup latches: [llength $latch_rows]"
close $file
file rename -force $listing.tmp $listing
puts "scan listing: $total scan flops on [llength $rows] chains in $listing"
