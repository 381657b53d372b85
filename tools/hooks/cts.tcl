# ------------------------------------------------------------------
# cts.tcl : laypnr options for the clock tree stage
# ------------------------------------------------------------------

# laypnr's tree builder spends skew on setup unless -max_skew bounds it.
# Left free it clocked the register files about 40 ps before the flops,
# which costs hold at their inputs and moves the port registers off the
# mean arrival. At 20 ps the tree stays balanced (CTS-0911).
set tree_options [list -max_skew 20]
