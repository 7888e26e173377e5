# Top flow settings of the two-rotator grade

include $(dir $(lastword $(MAKEFILE_LIST)))../kvc_top/config.mk

export DESIGN_NAME     = kvc_top_n2
export DESIGN_NICKNAME = kvc_top_n2
export TOP_PARTITION   = kvc_part_n2

# Setup margin of the routed repair, ps: a few picoseconds in hand for sign-off's extraction, as in
# the partition. The flat timing of this grade counts the top's port delays from the top's own
# mean clock arrival, so it needs no margin of its own (design review D-N1).
export TOP_ECO_SETUP_MARGIN = 4

# Lead of the append registers' clock, ps, and how far ahead of the mean a lead register may
# stand before the tree delays it. In the first routed layout of this grade, with the released
# 36 and 42 ps, the lead registers stood up to 49.0 ps ahead of the mean at SS, over sign-off's
# port skew limit of 45.45 ps, where the tree had left them about 36 ps ahead; a narrower window
# alone left that figure as it was. A lead of 26 ps keeps it about 6 ps inside the limit.
export TOP_LEAD_TIME   = 26
export TOP_LEAD_WINDOW = 32

# The routed repair holds the sink store SRAMs' inputs 10 ps past the constraints' 8 ps, for the
# flat timing's reading of the append bus from u_part0 (first layout: -4.4 ps flat at FF)
export TOP_ECO_SINK_HOLD = 18
