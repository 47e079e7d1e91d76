rtl/cubeb_*.sv
--blackboxed-module cubeb_reset_sync
--blackboxed-module cubeb_regport
--blackboxed-module cubeb_capture
--blackboxed-module cubeb_wipeoff
--blackboxed-module cubeb_lane_array
--blackboxed-module cubeb_surface
