# the database and DEF are written before extraction, which drops the router's patches
save_stage 6_final
write_verilog $BUILD_DIR/6_final.v

extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $BUILD_DIR/6_final.spef
read_spef $BUILD_DIR/6_final.spef
report_corners 6_final
