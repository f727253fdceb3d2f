`verilator_config

// Only the nets of the netlist are traced, not the bench or the cell models
tracing_off -file "*tb/*"
tracing_off -file "*/cells.v"
tracing_off -file "*/stand_in.sv"
