# flow settings of the rectangle derivative (release 2.0) that differ from release 1.0's,
# read last by flow/settings.tcl

# floorplan
# 539 rows: the smallest 2:1 die on the row and site grid in which the patched netlist
# starts at 48% or less, with no eFuse keep-out
set die_width 291.060
set die_height 145.530
set keepout_side 0
set outline_fit smallest

# pins along each edge in release 1.0's order, written by flow/pin_order.py from release
# 1.0's floorplan
set pin_place_file ""
set pin_order_file pin_order_release_1_0.txt

# macro rows tried at placement, each as its plane order and the planes that a channel
# follows; make's ROW takes one for a trial
set row_candidates {
    A {{u_decision MY u_hard R0 u_weight1 MY u_weight0 R0} {u_decision u_weight1}}
    B {{u_weight0 MY u_weight1 R0 u_hard MY u_decision R0} {u_weight0 u_hard}}
    C {{u_weight1 MY u_weight0 R0 u_hard MY u_decision MY} {u_weight1 u_hard}}
    D {{u_weight0 MY u_weight1 R0 u_hard R0 u_decision R0} {u_weight0 u_weight1 u_hard}}
    E {{u_weight1 MY u_weight0 MY u_hard MY u_decision MY} {u_weight1 u_weight0 u_hard}}
}
# Row C: the decision macros, which the decoder reads and writes back and egress reads, turn
# their pins east to the datapath, and the weight and hard planes share the two channels.
set plane_order {u_weight1 MY u_weight0 R0 u_hard MY u_decision MY}
set channel_after {u_weight1 u_hard}
if {[info exists ::env(FLOW_ROW)] && $::env(FLOW_ROW) ne ""} {
    lassign [dict get $row_candidates $::env(FLOW_ROW)] plane_order channel_after
}

# clock tree and global route
# On the first routed derivative the flow's extraction read hold at FF at most 7.7 ps above
# sign-off's, endpoint by endpoint over the ends under 50 ps, so the margin follows it.
set hold_margin 8
