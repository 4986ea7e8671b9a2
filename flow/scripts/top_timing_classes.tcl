# Worst setup and hold slack by interface, and where the hold misses lie, for the run record

proc worst_of {kind corner args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "--"
  }
  return [format %.1f $worst]
}

proc slice_pins {direction pattern} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells u_slice*] -filter "direction == $direction"] {
    if {[regexp "^u_slice\\d/($pattern)(\\\[|$)" [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

proc timing_classes {stage hold_margin} {
  set memory_in [get_ports {mem?_rd_credit mem?_fill_valid mem?_fill_data* mem?_wr_credit}]
  set memory_out [get_ports {mem?_rd_valid mem?_rd_line* mem?_wr_valid mem?_wr_line* mem?_wr_data* mem?_wr_last}]
  set spine_in [slice_pins input {in_[a-z]+|out_ready|release_held|log_rd_[a-z]+}]
  set spine_out [slice_pins output {in_ready|out_valid|out_data|drained|log_rd_[a-z]+}]
  set flush [get_ports {mem?_flush_req mem?_flush_ack}]
  foreach {name args} [list \
    "memory inputs to slices" [list -from $memory_in] \
    "slices to memory outputs" [list -to $memory_out] \
    "top to slice spine inputs" [list -to $spine_in] \
    "slice spine outputs to top" [list -from $spine_out] \
    "memory flush handshakes" [list -through $flush] \
    "all" {}] {
    puts [format "timing classes %s: %-28s setup %8s ps (slow), hold %8s ps (fast)" $stage $name \
      [worst_of max slow {*}$args] [worst_of min fast {*}$args]]
  }

  # Ends under the hold margin that the repair aims for, at the fast corner, by the kind of pin
  # they end on and the kind they start from
  set counts [dict create]
  set examples [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set from [get_full_name [get_property $path startpoint]]
    switch -regexp -- $pin {
      {^u_slice\d/mem_}  { set kind "slice memory pins" }
      {^u_slice\d/}      { set kind "slice spine pins" }
      {/SI$}             { set kind "scan inputs" }
      {^mem\d_}          { set kind "memory output ports" }
      default            { set kind "other pins" }
    }
    switch -regexp -- $from {
      {^u_slice\d}       { append kind " from slices" }
      {^mem\d_}          { append kind " from memory ports" }
      {^[a-z_]+(\[\d+\])?$} { append kind " from other ports" }
      default            { append kind " from top registers" }
    }
    if {[get_property $path slack] < 0} {
      dict incr counts "$kind, missed"
    }
    dict incr counts "$kind, under margin"
    if {![dict exists $examples $kind]} {
      dict set examples $kind [format "%s -> %s %.1f ps" $from $pin [get_property $path slack]]
    }
  }
  dict for {kind count} $counts {
    puts [format "timing classes %s: hold ends at %-52s %6d" $stage $kind $count]
  }
  dict for {kind example} $examples {
    puts "timing classes $stage: example $kind: $example"
  }
}
