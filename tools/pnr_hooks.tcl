# LAYER RANGE OF SINGLE NETS
proc hook_net_layers {nets layers} {
  foreach net $nets { set_net_routing -layers $layers [get_nets [$net getName]] }
}
