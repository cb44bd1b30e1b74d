# Clock tree settings

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 (19 ohm/um), so its
# buffers are sized for that layer.
set_wire_rc -clock -layer M5
