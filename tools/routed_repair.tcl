# ROUTED REPAIR
# The place-and-route tool's own repair on extracted wires: each round changes
# cells, routes the touched nets again and extracts anew, and a round that
# leaves timing worse is taken back. Setup stays as routed (its margin lies far
# below any slack), so that the earlier stages' setup figures stay comparable
# with sign-off. Hold, slew and capacitance are repaired.
repair_routed_timing -setup_margin -1000 -hold_margin $design(eco_hold_margin) \
    -extract_args [list -ext_model_file $kit(rcx_rules)] \
    -route_args [list -droute_time_limit $design(route_time_limit) -output_drc $reports/5_4_eco.drc]
