# ============================================================================
# eco.tcl : verify store timing ECO after routing
# ============================================================================

# Hold target (ps): the flow's 10 and the 18 ps by which the ECO's session,
# with both corners loaded, reads hold from gated to free flops better than
# sign-off, with some to spare.
set hold_margin 30

# Setup target (ps) and slew repair: the store keeps a zero setup target and
# no slew repair. With slew repair and a 10 ps target (run store6) the slew
# misses went, but sign-off read setup -43.2 ps on a register file's write
# enable, whose views are typical only, against -12.8 ps (store5) without.
set setup_margin 0
set slew_repair  0

# Setup repair keeps every buffer. On the store's eighth layout the
# resizer's buffer removal crashed the ECO (signal 11 in
# Resizer::stitchTrees, from UnbufferMove, at its first setup pass), so
# this level's repair_timing calls skip that move.
rename repair_timing repair_timing_with_removal
proc repair_timing {args} {
  repair_timing_with_removal {*}$args -skip_buffer_removal
}

source flow/lib/eco.tcl
