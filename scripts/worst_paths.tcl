# The path end of least slack from, to or through the objects, or "" if there
# is none. The next search frees it, so its properties are read before that.
proc worst_path_end {key objects side} {
  set worst ""
  set worst_end ""
  foreach end [find_timing_paths $key $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst ne "" && $slack >= $worst} { continue }
    set worst $slack
    set worst_end $end
  }
  return $worst_end
}

# worst path of each check: check, slack, bounded, far end and its clock
proc worst_paths {key objects} {
  set rows {}
  foreach side {max min} {
    set end [worst_path_end $key $objects $side]
    if {$end eq ""} {
      lappend rows [list $side none - - -]
      continue
    }
    set far [get_full_name [get_property $end [expr {$key eq "-to" ? "startpoint" : "endpoint"}]]]
    set clock [get_property $end [expr {$key eq "-to" ? "startpoint_clock" : "endpoint_clock"}]]
    set clock [expr {$clock eq "" ? "-" : [get_name $clock]}]
    lappend rows [list $side [format %.4f [get_property $end slack]] [$end is_path_delay] $far $clock]
  }
  return $rows
}
