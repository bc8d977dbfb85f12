# Mudskipper-CPR late change settings (flow/eco_change.tcl)

# A new register joins a clock leaf that then has at most the fanout limit of
# 8 sinks, and whose sinks' arrival lies within 0.1 ns of its reference
# register's at the slow corner
export ECO_CLOCK_LEAF_LIMIT         = 8
export ECO_CLOCK_ARRIVAL_TOLERANCE  = 0.1

# A new register that legalization leaves farther than this from its leaf's
# driver moves to the nearest leaf with room, to keep the leaf's slew within
# the limit of 150 ps
export ECO_CLOCK_LEAF_REACH         = 60

# Slew that the design repair holds on the change's own cells, so that the
# judgement's fan-out gets buffers and sized drivers
export ECO_CHANGE_SLEW              = 0.3

# Tree from each lane's judgement to its cut gates: groups of at most eight
# loads, the Liberty fanout limit, a branch buffer each, one root beside the
# judgement
export ECO_TREE_FANOUT              = 8
export ECO_TREE_BRANCH              = sg13g2_buf_8
export ECO_TREE_ROOT                = sg13g2_buf_8

# Bound flops drive the judgement beside them at the stronger drive
export ECO_BOUND_FLOP_CELL          = sg13g2_sdfrbp_2

# Keep-outs of at most this area (um2) are the base's room for the change,
# and a lane's judgement takes the nearest within this reach (um) of its upper
# error byte
export ECO_ROOM_AREA                = 2000
export ECO_ROOM_REACH               = 150

# A register that the judgement reads keeps the Liberty fanout limit of 8
# pins: beyond it, the base's loads hang on a buffer of this cell
export ECO_FANOUT_LIMIT             = 8
export ECO_FANOUT_BUFFER            = sg13g2_buf_2
