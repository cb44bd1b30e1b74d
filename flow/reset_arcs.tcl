# Reset assertion timed through the synchronizers
# The timer skips the clear and set arcs of flops unless told, so the bound of one core
# period on rst_n would reach only the synchronizers. With the arcs on, the repairs also
# see the paths on to the handshake outputs that the core reset gates.
set ::sta_preset_clear_arcs_enabled 1
