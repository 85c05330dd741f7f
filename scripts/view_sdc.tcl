# Stand-alone SDC of one level in one mode (SIGNOFF_MODE), written with its port budgets measured

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# Slow libraries
# OpenSTA passes no rising edge through a clock gate that scan_en holds open, because the
# condition on its falling arc also disables its default arc, and shift mode would then measure
# the clock arrival without the gated registers. We read each sequential library without that
# condition, as flat timing does.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set mended $build/view_sdc_libs
file mkdir $mended
foreach vt $::env(ASAP7_USE_VT) {
  dict for {group release} $releases {
    set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib*]
    if {$group eq "SEQ"} {
      set in [open $lib]
      set text [read $in]
      close $in
      set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
      if {[regsub -all $pattern $text {\1} text] == 0} {
        error "view_sdc: no clock gate arc to mend in $lib"
      }
      set lib $mended/[file tail $lib]
      set copy [open $lib w]
      puts -nonewline $copy $text
      close $copy
    }
    read_liberty $lib
  }
}
if {[info exists ::env(MACRO_LIBS_SS)]} {
  foreach lib $::env(MACRO_LIBS_SS) {
    read_liberty $lib
  }
}

read_db $build/6_final.odb
read_spef $build/6_final.spef

# The SDC measures the clock arrival for its port budgets, so the clock is propagated on the
# extracted parasitics first. write_sdc then gives every budget its measured reference pin and
# leaves out the environment variables and the helper procedures.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(VIEW_SDC)
