# The routed top and partition netlists read together and written as one flat module

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog -top $::env(FLAT_TOP) {*}$::env(FLAT_SOURCES)
link_design $::env(FLAT_TOP)

# Written as elaborated, so every cell, fill included, stays as placed: write_netlist
# would need synthesize, which buffers, drops cells without loads and may resize.
write_elaborated_rtl $::env(FLAT_OUTPUT)
