# Global-route layers of the top
# The band's overflow is horizontal, where the answer and configuration buses of all eight
# banks meet the reorder buffers and the register core. The stock 25% reduction stays on the
# pin layers M2 and M3. M4 to M7 carry long runs with few pins, so they keep more of their
# tracks.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets at default spacing
# The tree builder gives the root net of every gated subtree a double-spacing rule: 287 nets,
# most of them in the band. Where overflow remains, the global router drops the rule from one
# net a round and starts its 30 extra iterations again, which cost the top over an hour and
# still left 5 overflows. The rule stays on the two clock ports' nets, which carry the trunks
# from the south edge; the rest of the tree routes at default width and spacing.
set ndr_kept {clk mgmt_clk}
set ndr_cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && [lsearch -exact $ndr_kept [$net getName]] < 0 } {
    $net setNonDefaultRule NULL
    incr ndr_cleared
  }
}
puts "fastroute: non-default rule cleared from $ndr_cleared clock nets, kept on $ndr_kept"

# Legalization after repair
# The stage's own detailed_placement calls take no arguments, so a buffer that repair drops
# over the middle of a bank found no row within its default reach (DPL-0036 on one buffer).
# They get the placement stage's reach to the band and the channels. The flow clears
# DETAIL_PLACEMENT_ARGS before this stage, so the config passes it on as LEGALIZE_ARGS.
rename detailed_placement detailed_placement_default_reach
proc detailed_placement {args} {
  detailed_placement_default_reach {*}$::env(LEGALIZE_ARGS) {*}$args
}
