# =============================================================================
# cts.mk
# Clock tree settings of the 900 MHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Tree builder
# -----------------------------------------------------------------------------

# The clock gates are the tree builder's macro sinks, which it clusters
# within 168 um by default. On the grade's placement that hung four gates
# and all seven SRAM clock pins on one leaf 227 um wide, so the gates are
# clustered within 40 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
                  -macro_clustering_max_diameter 40

# -----------------------------------------------------------------------------
# Before the tree (hooks/cts_pre.tcl)
# -----------------------------------------------------------------------------

# Registers of a gate in a channel up to 25 um wide between two SRAMs, from
# two registers on. BUFx16f is left out of the tree builder's list on
# purpose, since it skips any net that carries a buffer from that list.
export CTS_CHANNEL_WIDTH  = 25
export CTS_CHANNEL_SINKS  = 2
export CTS_REGION_BUFFER  = BUFx16f_ASAP7_75t_L

# The buffer beside the gate is of the builder's own type, so that the
# builder skips its net and adds no levels between the gate and the group
# buffers. With BUFx16f there, it put two BUFx24 levels on each such net,
# and the clock target rose from 428 to 475 ps.
export CTS_GATE_BUFFER    = BUFx12f_ASAP7_75t_L

# -----------------------------------------------------------------------------
# After the tree (hooks/cts_post.tcl)
# -----------------------------------------------------------------------------

# SRAM clock pin buffer, with a repeater every 40 um from the leaf
export CTS_SRAM_BUFFER    = BUFx12f_ASAP7_75t_L
export CTS_SRAM_REPEAT    = 40

# Loads across an SRAM, 10 um apart from the others and 20 um from the driver
export CTS_SPLIT_GAP      = 10
export CTS_SPLIT_DISTANCE = 20
export CTS_SPLIT_BUFFER   = BUFx12f_ASAP7_75t_L

# Leaf buffers over 20 um from their registers
export CTS_LEAF_REACH     = 20

# Tree buffers that drive 8 clock buffers or more, the furthest over 40 um
# away: moved to the centroid of their loads and upsized
export CTS_TRUNK_REACH    = 40
export CTS_TRUNK_LOADS    = 8
export CTS_TRUNK_BUFFER   = BUFx24_ASAP7_75t_L

# Clock port buffer
export CTS_PORT_BUFFER    = BUFx24_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Balance (hooks/clock_balance.tcl)
# -----------------------------------------------------------------------------

# Port registers may sit 5% of the period (55.6 ps) from the mean arrival.
# The release's 40 ps advance of the return bus read 53.3 ps at sign-off,
# 13 ps beyond it, so the grade's 30 ps should read about 43 ps. The SRAMs
# keep their 50 ps, since they need that much hold on every input.
export CLOCK_PORT_ADVANCE = 30
