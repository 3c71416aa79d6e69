`verilator_config
// ============================================================================
// trace.vlt: activity dump limited to the design
// ============================================================================

// the bench's and the wrapper's variables, reals among them, stay out of the dump
tracing_off -file "*tb/ilb_tb.sv"
tracing_off -file "*tests/power/*.sv"

// every net of the partition netlist kept, so that each pin gets its activity
public_flat_rw -module "ilb_port_group" -var "*"
