# Timing repair after placement

# Size and buffer for setup on placement wires, ahead of the clock tree, so that the placed
# timing shows what the logic and the floorplan allow rather than unsized port buffers.
estimate_parasitics -placement
repair_timing_helper -setup
