# Apiary-SF hand-off views of one revision

set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
# func or shift writes that mode's SDC, slow or fast that corner's SPEF and Liberty
set view $::env(VIEW)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# libraries of one corner
# With both corners in one session, write_timing_model gives the fast view
# the slow clock-to-output, so every session loads one corner only.
set corner [expr {$view eq "fast" ? "fast" : "slow"}]
set pvt [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${pvt}_nldm_211120.lib.gz \
                    INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
                    OA_${vt}_${pvt}_nldm_211120.lib.gz \
                    SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                    SEQ_${vt}_${pvt}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
foreach macro {fakeram_256x64 fakeram7_256x34} {
  read_liberty $build/views/$macro.lib
}

read_db $::env(CHECKPOINT)
set clock_tree_built 1
set clock_period $::env(PERIOD)

# constraints and abstract
if {$view in {func shift}} {
  read_sdc constraints/$view.sdc
  write_sdc -no_timestamp $out/${design}_$view.sdc
  if {$view eq "func"} {
    # Above M7 there is only the power mesh, whose shapes are the supply
    # pins, and the Vt implants are no routing layers: the obstructions are
    # kept on M1 to M7 only.
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    set file [open $out/$design.lef]
    set lines [split [read -nonewline $file] \n]
    close $file
    set kept {}
    set in_obs 0
    set keep 1
    foreach line $lines {
      if {[string trim $line] eq "OBS"} {
        set in_obs 1
      } elseif {$in_obs && [string trim $line] eq "END"} {
        set in_obs 0
        set keep 1
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [regexp {^M[1-7]$} $layer]
      }
      if {$keep} {
        lappend kept $line
      }
    }
    set file [open $out/$design.lef w]
    puts $file [join $kept \n]
    close $file
  }
  exit
}

# timing model
# write_timing_model counts the input driving cell into every arc, about
# 25 ps, so the model is written from the functional SDC without it.
set sdc [open constraints/func.sdc]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $sdc] ""]
close $sdc
set model_sdc [file tempfile model_sdc_path]
puts $model_sdc $constraints
close $model_sdc
read_sdc $model_sdc_path
file delete $model_sdc_path

# The platform has one set of extraction rules, so both corners' SPEF
# files hold the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
