`verilator_config
// The block alone, without the SRAM contents, whose power is not counted
tracing_off -scope "*"
tracing_on -scope "power_top.bench.dut*"
tracing_off -scope "*u_macro*"
