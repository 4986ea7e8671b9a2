# eqcheck job for one level: tclsh tools/eqcheck_job.tcl [-remove PORT].. DIR TOP CLOCK.. > DIR/job.yaml
# DIR holds in/ref.v (with ref.v.boxes and ref.findings from gatesyn ref), in/netlist.v and the
# inner stages of synthesis, in/stages, which guide the search and are not believed.

set removed {}
while {[lindex $argv 0] eq "-remove"} {
    lappend removed [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
lassign $argv dir top
set clocks [lrange $argv 2 end]

# Outputs that only the layout's netlist drives, such as the stitched scan outputs, become plain
# wires of its copy, as gatesyn ref --remove-port takes them off the reference. Only the top
# module's header and declarations change.
if {[llength $removed]} {
    set file [open $dir/in/netlist.v]
    set text [read $file]
    close $file
    if {![regexp -indices "\\mmodule\\s+$top\\s*\\((\[^;\]*)\\);" $text -> ports]} {
        error "no module $top in $dir/in/netlist.v"
    }
    lassign $ports first last
    set header [lsearch -all -inline -not -regexp [split [string range $text $first $last] ,] [join [lmap port $removed {string cat {^\s*} $port {\s*$}}] |]]
    set text [string replace $text $first $last [join $header ,]]
    foreach port $removed {
        set pattern [string cat {\moutput(\s*\[[^]]*\])?\s+} $port {\s*;}]
        regsub -all $pattern $text "wire\\1 $port;" text
    }
    set file [open $dir/in/netlist.v w]
    puts -nonewline $file $text
    close $file
}

# Liberty at the slow corner, as synthesis read it
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries '$platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib'
    foreach group [list INVBUF_${vt}_SS_nldm_220122 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
        lappend libraries '$platform/asap7sc7p5t_$group.lib.gz'
    }
}
lappend libraries '$platform/fakeram_256x128.lib' '$platform/fakeram_256x64.lib'

# An x, an undriven net or a full_case in the RTL lets the netlist take either value there.
set golden_x free
set findings [open $dir/in/ref.findings]
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $findings

puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join $libraries {, }]\]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: \[[join [lmap clock $clocks {format '%s' $clock}] {, }]\]"

# Several clocks leave glitches and crossings to the crossing check of sign-off.
if {[llength $clocks] > 1} {
    puts "control_rule: off"
}
puts "constants: {scan_en: 0}"
if {[file isdirectory $dir/in/stages]} {
    puts "hints: \['in/stages'\]"
}
puts "threads: 4"
puts "budget_wall_s: 3600"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
