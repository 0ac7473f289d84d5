# CLOCK TREE
# The top's tree follows the plan's clock structure (doc/plan.rst, Clocks): the clock port at
# the south centre drives
#  - the block trunk, a binary tree in the south strip to the eight slice clock pins, every pin
#    behind the same stages, and
#  - the register trunk, to one tap in the south strip and one in the north strip over each
#    slice and one in the west block, the north strip reached by one riser in the channel at
#    the port.
# The tree builder builds only below the taps and the clock gates. The register tree is then
# padded to the slices' own registers, counting each slice's insertion from its Liberty view
# (the mean of its min and max clock tree path), and the gated branches are brought to the
# same arrival (flow/cts/trunk_pre.tcl, trunk.tcl, clock_balance.tcl). The balance stops the
# flow if the skew over the top's registers and the slices exceeds 50 ps, the top's share of
# the plan's 100 ps (20 between slices, 30 top groups against slices), or the insertion 550 ps,
# the plan's 600 ps less its 50 ps spare.
# After the tree the top repairs the design rules before timing (flow/cts/top_post_cts.tcl).
TOP_CTS_SETTINGS = PRE_CTS_TCL=$(abspath flow/cts/trunk_pre.tcl) \
  POST_CTS_TCL=$(abspath flow/cts/top_post_cts.tcl) \
  CTS_BALANCE_TCL=$(abspath flow/cts/trunk.tcl) \
  CTS_TRUNK_MASTER=lin_slice CTS_TRUNK_PIN=clk CTS_TRUNK_CELL=BUFx12f_ASAP7_75t_L \
  CTS_TRUNK_OFFSET=4 CTS_TRUNK_SEGMENT=100 \
  CTS_BALANCE_CLOCKS=clk CTS_BALANCE_BLOCKS=lin_slice \
  CTS_BALANCE_SKEW_LIMIT=50 CTS_BALANCE_INSERTION_LIMIT=550
