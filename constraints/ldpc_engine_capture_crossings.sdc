# SCOPE
# The engine's capture constraints read this file with engine_scope empty. Flat timing of the top
# reads it once for each engine instance, with that instance's path.

# SYNCHRONIZER FIRST STAGES IN CAPTURE
# The lane and core trees share only the scan_clk port, so a first stage fed straight from a
# register of the other tree keeps no hold margin against the derates of both. A first stage is
# out of every chain and its only reader takes SI at the shift edge after the capture pulse, so
# the value that the pulse loads into it is never used, and its hold is removed in this mode.
set first_stages [get_cells -quiet [list ${engine_scope}*u_fifo.u_write_pointer_sync.meta* ${engine_scope}*u_fifo.u_ack_sync.meta* ${engine_scope}*u_fifo.u_read_pointer_sync.meta* ${engine_scope}*u_fifo.u_hold_sync.meta*]]
set_false_path -hold -to $first_stages
