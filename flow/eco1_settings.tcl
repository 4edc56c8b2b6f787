# ECO 1 settings

# New registers join the core tree and the release's scan chains
set eco_clock clk_core
set eco_chain_balance_pct 10
set eco_clock_gate ICGx2

# New scan flops share a scan enable buffer at most this many to one
set eco_scan_enable_group 16

# A new cell starts at the centre of its neighbours on nets of at most this many pins
set eco_start_fanout 16
