`verilator_config

// The bench's own signals stay out of the trace. The rule also drops the
// signals of the bench's design instance, so the netlist sits one level down
// under a wrapper.
tracing_off -file "*/tb/*"
tracing_off -file "tb/*"

// The netlist's top is instantiated once, so it would be inlined into the
// wrapper and lose its trace with it.
no_inline -module "mastic_cbuf_netlist"
