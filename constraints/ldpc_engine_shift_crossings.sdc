# SCOPE
# The engine's shift constraints read this file with engine_scope empty. Flat timing of the top
# reads it once for each engine instance, with that instance's path.

# LANE TO CORE PATHS IN SHIFT
# At the top, lane_clk reaches the engine's pin from a mux beside the lane pins and core_clk
# through the trunk, so the two pins are not balanced in shift. Two groups of lane-side values
# are never used in shift, and their hold is removed in this mode only. The structural check of
# the netlist proves for each group the rule that its reason gives.
set first_stages [get_cells -quiet [list ${engine_scope}*u_fifo.u_write_pointer_sync.meta* ${engine_scope}*u_fifo.u_ack_sync.meta* ${engine_scope}*u_fifo.u_read_pointer_sync.meta* ${engine_scope}*u_fifo.u_hold_sync.meta*]]
# A first stage is out of every chain and its only reader takes SI in shift, so its value is unused.
set_false_path -hold -to $first_stages

set fifo_words [get_cells -quiet ${engine_scope}*u_fifo.mem*]
set word_readers [get_pins -quiet [list ${engine_scope}*u_loader.queue*/D ${engine_scope}*u_loader.awake*/D ${engine_scope}*u_fifo.read_bin*/D ${engine_scope}*u_fifo.read_gray*/D ${engine_scope}*u_fifo.discard*/D]]
# A FIFO word reaches the core side only at the D pins of the loader's queue and, through the
# head entry's marker bits, of the loader's wake flag and the read side's pointers. All are scan
# flops that take SI in shift.
set_false_path -hold -from $fifo_words -to $word_readers
