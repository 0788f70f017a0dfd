`verilator_config
// The nets of the block alone. Cell ports and the SRAM contents are left out,
// because their tracing costs most of the build and the nets give every pin.
tracing_off -scope "*"
tracing_on -scope "power_top.bench.dut*"
tracing_off -file "*/sky130_fd_sc_hd.v"
tracing_off -file "*/primitives.v"
tracing_off -file "*/cells.v"
tracing_off -file "*model/sram/*"
