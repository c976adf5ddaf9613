# Top layout tool commands

# Leave out the layout tool's cures of nets that neighbours throw
# They buffer every net into a tile and every wire over one, which no limit of the specification
# asks for: 18,484 buffers on 14,800 such nets at the first global route, crowding the spine.
proc leave_out_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

# Keep some nets on a range of routing layers
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
