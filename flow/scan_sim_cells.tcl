# Behavioural cell models for the netlist simulations, from the slow Liberty
yosys -import
source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty -ignore_miss_func $lib
}

# The clock gates are described by a state table, which read_liberty leaves out, so each
# simulation brings its own clock gate model.
write_verilog -noattr $::env(PIE_SIM_CELLS)
