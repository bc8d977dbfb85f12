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
