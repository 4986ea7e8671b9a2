# ASAP7 cell and SRAM libraries of one corner, as sign-off reads them

proc read_kit_liberty {corner copies} {
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $copies
  foreach vt {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set library [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib*]
      if {[llength $library] != 1} { error "no single $group $vt library for $corner in $nldm" }
      set library [lindex $library 0]

      # With scan_en held at 1, the timer stops the clock at a clock gate whose enable it can't
      # resolve, because of the condition on one falling CLK to GCLK arc. So the clock gates are
      # read from a copy without that condition, as sign-off reads them.
      if {$group eq "SEQ"} {
        set file [open $library]
        set text [read $file]
        close $file
        set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {!$count} { error "no conditional clock gate arc in $library" }
        set library $copies/[file tail $library]
        set file [open $library w]
        puts -nonewline $file $text
        close $file
      }
      read_liberty $library
    }
  }

  # The SRAM models have a typical view only, which stands for every corner.
  read_liberty $nldm/fakeram_256x128.lib
  read_liberty $nldm/fakeram_256x64.lib
}
