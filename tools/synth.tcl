# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR [-reset PORT].. [-blackbox MODULE].. [-allow CELL].. RTL_FILES..

# Arguments
set top [lindex $argv 0]
set out [lindex $argv 1]
set resets {}
set blackboxes {}
set allowed {}
set sources {}
foreach {word} [lrange $argv 2 end] {
    if {[info exists next]} {
        lappend $next $word
        unset next
    } elseif {$word eq "-reset"} {
        set next resets
    } elseif {$word eq "-blackbox"} {
        set next blackboxes
    } elseif {$word eq "-allow"} {
        set next allowed
    } else {
        lappend sources $word
    }
}
if {$top eq "" || $out eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl TOP OUT_DIR \[-reset PORT\].. \[-blackbox MODULE\].. \[-allow CELL\].. RTL_FILES.."
}
file mkdir $out

# Libraries at the slow corner. LVT comes first, so flip-flops and clock buffers take it and its
# time unit (ps) holds. The SRAM views are in ns and come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group [list INVBUF_${vt}_SS_nldm_220122 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib
read_liberty {*}$libraries

# Barred cells. The platform bars the weakest sizes for congestion, and the scan flops and clock
# gates are placed by the flow or by hand. Every other flip-flop must have a scan twin for the
# swap after floorplan (DFFHQN to SDFH), so DFFHQx4, DFFLQx4, the set-reset flop and the latches
# are barred too. The set-reset flop is allowed where a level asks for it (-allow).
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}

# Flip-flops take LVT, the flavour of the clock tree, for the shortest clock-to-output.
lappend barred DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
set_dont_use $barred
foreach cell $allowed {
    unset_dont_use $cell
}

# Layout estimate from the kit's wires and cell outlines
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Signals that many register pins read get their drivers and buffers here, not only in the flow,
# so that the netlist can be timed on its own before placement.
set_layout_estimate -figures {pin_trees 16}

# Registers pair by name with the RTL for sign-off's register-by-register check, and keep the
# polarity that the RTL stores.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

# Design
if {[llength $resets]} {
    set_reset_inputs $resets
}
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# The port budgets count from the mean clock arrival at the registers, as sign-off takes them.
# A clock latency of zero makes the port delays count from that edge, where gatesyn would else
# shift them by its estimate of the tree.
set_clock_latency 0 [all_clocks]

# Synthesis, with the inner stages kept for the equivalence check
file delete -force $out/stages
synthesize -stages $out/stages

# Results
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
file copy -force constraints/${top}_func.sdc $out/synth.sdc

# Cell counts: total, flip-flops, macros and threshold flavours
set total 0
set flops 0
set macros 0
set gates 0
array set flavour {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[get_property $cell is_macro] || [string match fakeram* $master]} {
        incr macros
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    } elseif {[regexp {^ICG} $master]} {
        incr gates
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        incr flavour($vt)
    }
}
set counts [open $out/counts.txt w]
puts $counts "cells $total"
puts $counts "flip_flops $flops"
puts $counts "clock_gates $gates"
puts $counts "macros $macros"
foreach vt {L R SL} {
    puts $counts [format "vt_%s %d %.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / max(1, $total)}]]
}
close $counts
