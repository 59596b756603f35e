// ==============================================================================
// power_dump.vlt  Trace scope of the power activity run
// ==============================================================================

`verilator_config

// The SAIF reader takes one top instance, so packages and bench signals are
// left out
tracing_off -scope "*"
tracing_on  -scope "power_dump.bench.dut"
tracing_on  -scope "power_dump.bench.dut.*"
