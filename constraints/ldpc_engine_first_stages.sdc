# SYNCHRONIZER FIRST STAGES IN SHIFT
# The engine's shift constraints read this file with engine_scope empty. Flat timing of the top
# reads it once for each engine instance, with that instance's path.
#
# At the top, lane_clk reaches the engine's pin from a mux beside the lane pins and core_clk
# through the trunk, so the two pins are not balanced in shift. The structural check of the
# netlist proves for every stage named here that it is out of every chain and that its only
# reader is the D pin of a scan flop.
set first_stages [get_cells -quiet [list ${engine_scope}*u_fifo.u_write_pointer_sync.meta* ${engine_scope}*u_fifo.u_ack_sync.meta* ${engine_scope}*u_fifo.u_read_pointer_sync.meta* ${engine_scope}*u_fifo.u_hold_sync.meta*]]
# Its only reader takes SI in shift, so the value that a first stage captures is never used.
set_false_path -hold -to $first_stages
