# Clock tree set-up at the top

source [file join [file dirname [info script]] top_row_snap.tcl]

# The tree is routed on M4 to M7. The platform's clock wire value is about 2.7 times
# the resistance of M5.
set_wire_rc -clock -layer M5

# The slices are sinks with the insertion delay of their own trees, which the builder
# reads from their timing views and balances against the spine's registers.
foreach inst [find_macros] {
  puts "clock tree: [$inst getName] ([[$inst getMaster] getName]) is a sink"
}
