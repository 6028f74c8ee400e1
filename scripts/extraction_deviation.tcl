source flow/lib/design.tcl

# FINAL LAYOUT
# Timed as the flow's routed stages time it: both corners in one session, the functional mode's
# constraints and propagated clocks.
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(LEVEL_DIR)/final/6_final.odb
read_sdc -mode func $::env(SDC)
read_wire_values

# ENDPOINT SLACKS
# One line for each endpoint's worst path in a scene, in ps.
proc write_slacks {file parasitics} {
  foreach {scene side} {slow max fast min} {
    foreach end [sta::find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000000 \
      -endpoint_path_count 1] {
      puts $file [format "%s\t%s\t%s\t%.4f" $parasitics $side [sta::get_full_name [$end pin]] \
        [sta::time_sta_ui [$end slack]]]
    }
  }
}

set file [open $::env(DEVIATION_OUT) w]
puts $file "parasitics\tside\tendpoint\tslack_ps"

read_spef $::env(LEVEL_DIR)/final/6_final.spef
write_slacks $file flow

read_spef $::env(DEVIATION_SPEF)
write_slacks $file signoff

close $file
