rtl/cubeb_*.sv
--blackboxed-module cubeb_reset_sync
--blackboxed-module cubeb_regport
--blackboxed-module cubeb_registers
--blackboxed-module cubeb_sequencer
--blackboxed-module cubeb_capture
--blackboxed-module cubeb_wipeoff
--blackboxed-module cubeb_lane_array
--blackboxed-module cubeb_fft
--blackboxed-module cubeb_peak
--blackboxed-module cubeb_interp
--blackboxed-module cubeb_sram_512x64
--blackboxed-module cubeb_sram_256x16
