`verilator_config
tracing_off -scope "*"
tracing_on -scope "power_top.bench.dut*"
tracing_off -scope "*u_macro*"
