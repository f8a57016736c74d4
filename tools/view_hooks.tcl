# Hooks of the views: the flow's own, and every input of a gate timed alone
source [file dirname [info script]]/flow_hooks.tcl

# The router times inputs of one gate that share a net as switching together, and the sign-off
# timer takes them one at a time. In release 1.1 that put the top's rising apb_wdata[0] setup arc
# 9.7 ps of its 16.2 ps above the routed layout in the slow view (two AO32x1 with A2 and A3 on one
# net), so the views are written as sign-off times them.
set_joint_inputs 0
