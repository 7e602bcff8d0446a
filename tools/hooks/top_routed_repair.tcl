repair_routed_timing -more_rounds -hold_margin 8 -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args $::via_in_pin
