rtl/qrx_pkg.sv
rtl/qrx_clock_gate.sv
rtl/qrx_hash.sv
rtl/qrx_hash_keys.sv
rtl/qrx_cmd_queue.sv
rtl/qrx_sram_256x128.sv
rtl/qrx_sram_256x64.sv
rtl/qrx_insert.sv
rtl/qrx_lookup.sv
models/fakeram_256x128.v
models/fakeram_256x64.v
models/ICGx1_ASAP7_75t_R.v
tests/lookup/qrx_lookup_tb.sv
