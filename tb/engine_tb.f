rtl/abe_pkg.sv
rtl/abe_sync.sv
rtl/abe_reset_sync.sv
rtl/abe_clock_gate.sv
rtl/abe_sram_64x256.sv
rtl/abe_sram_256x128.sv
rtl/abe_sram_256x64.sv
rtl/abe_sram_128x64.sv
rtl/abe_fp_add.sv
rtl/abe_fp_mul.sv
rtl/abe_exp2.sv
rtl/abe_lane.sv
rtl/abe_tile.sv
rtl/abe_input_buffer.sv
rtl/abe_row_stats.sv
rtl/abe_broadcast.sv
rtl/abe_staging.sv
rtl/abe_sink.sv
rtl/abe_apb.sv
rtl/abe_engine.sv
sram/fakeram7_64x256.sv
sram/fakeram_256x128.sv
sram/fakeram_256x64.sv
sram/fakeram7_128x64.sv
tb/cells/ICGx1_ASAP7_75t_R.v
tb/abe_tb_pkg.sv
tb/abe_ref_pkg.sv
tb/abe_sink_model_pkg.sv
tb/abe_port_monitor.sv
tb/abe_engine_tb.sv
tb/abe_staging_probe.sv
