source flow/setup.tcl

# detailed route of the repaired global routes
# Global routing, its repair and the guides are a stage of their own (groute.tcl), so that a detailed route can be
# started again without them.
set ::clock_tree_built 1
open_stage 6_groute
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# detailed route
# The kit's LEF carries no antenna rules and the library no diode, so there is nothing to repair. check_antennas
# ran for over 20 minutes on the global routes here without a result, and sign-off runs it on the final wires.
detailed_route -output_drc $build/reports/route_drc.rpt \
  -drc_report_iter_step 0 -verbose 1
check_supplies

save_stage 6_route
