# Before global routing: cells back on the rows, and the repair that follows it

source [file join [file dirname [info script]] top_row_snap.tcl]
source [file join [file dirname [info script]] top_no_slvt.tcl]

# The spine is the top's only place for logic and for the wires between its columns, and it has
# no macros or blockages of its own. The platform keeps a quarter of every layer's tracks back
# from global routing; with that, the spine around column 1, where the four completion column
# buses meet the output register, stayed 60 tracks over (run 16n). Keeping 15%, 10% and 5% back
# left 6, 2 and 0 tracks over (runs 16p to 16r); detailed routing then has to end clean.
# Without the placer's own buffers the output stage left one gcell edge a track over at 5%,
# and on the release 1.1 slice views the log readback's column registers did the same (run 18),
# so no tracks are kept back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0

# The stock repair pads every end that meets the hold margin by less than its own reserve as
# well. At the top that is nearly every scan step (clock to output and a micron of wire, about
# 13 ps at the fast corner), and it took 3,522 hold buffers for 38 ends under the margin (run
# 16e). Only ends under the margin are repaired here.
proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -verbose
}
