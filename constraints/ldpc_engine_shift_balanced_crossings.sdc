# SCOPE
# The engine's shift constraints read this file with engine_scope empty. Flat timing of the top
# reads it once for each engine instance, with that instance's path.

# SYNCHRONIZER FIRST STAGES IN SHIFT
# With the lane clock delayed at the top's lane muxes, the FIFO words meet hold at their readers
# and keep it. Every first stage is still fed straight from a register of the other tree, and the
# two trees share only the scan_clk port, so each misses hold at FF by up to a few tens of ps
# against the derates of both. A first stage is out of every chain and its only reader takes SI in
# shift, so its hold is removed in this mode. Its value after a shift is then unknown, and the
# second stage loads that value at the capture pulse.
set first_stages [get_cells -quiet [list ${engine_scope}*u_fifo.u_write_pointer_sync.meta* ${engine_scope}*u_fifo.u_ack_sync.meta* ${engine_scope}*u_fifo.u_read_pointer_sync.meta* ${engine_scope}*u_fifo.u_hold_sync.meta*]]
set_false_path -hold -to $first_stages
