# ROUTABILITY FORECAST
# laypnr's check_routability routes a copy of the placed design without timing. Returns 1 when it
# routes clean.
proc forecast_routes {report_file} {
  return [check_routability -report_file $report_file]
}

# REPAIR ON EXTRACTED WIRES
# laypnr's repair_routed_timing repairs, routes again and extracts in rounds, and takes back a round
# that ends worse.
proc repair_extracted_timing {setup_margin hold_margin extraction_rules drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] -route_args [list -output_drc $drc_report]
}

# SETUP REPAIR ON EXTRACTED WIRES
# The same rounds with -skip_hold, for a stage that must leave the hold ends of a frozen layout alone.
proc repair_extracted_setup {setup_margin extraction_rules drc_report} {
  repair_routed_timing -skip_hold -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $extraction_rules] -route_args [list -output_drc $drc_report]
}

# ROUTER MARKERS
# laypnr's finish_route mends the markers left on the routed design and returns the count that
# remains.
proc finish_routes {} {
  return [finish_route]
}

# FLOORPLAN BY ROWS
# laypnr's initialize_floorplan takes the core as a count of rows and sites, so that nothing is lost
# to snapping.
proc floorplan_rows {site rows sites} {
  initialize_floorplan -site $site -rows $rows -sites $sites -core_space 0
}

# CLOCK TREE
# laypnr's tree builder takes a limit on skew and a slew aim at the register clock pins, behind the
# tree builder's usual options.
proc build_clock_tree {max_skew max_slew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# ELECTRICAL REPAIR
# laypnr's repair_design leaves the nets of ports under case analysis alone unless told.
proc repair_design_with_case_ports {} {
  repair_design -case_ports
}

# LATENCY BY CORNER
# laypnr names the corner of a latency report by -corner. Further arguments, such as a redirection,
# are passed on.
proc report_corner_latency {corner args} {
  report_clock_latency -corner $corner {*}$args
}

# PORT BUFFERS
# laypnr's timing repair removes buffers that gain nothing, port buffers included, unless told.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}
