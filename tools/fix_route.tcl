# the fix routes its changed nets on the signal layers below Metal5 alone
set_net_routing -layers $::env(FIX_BOTTOM_LAYER)-$::env(FIX_TOP_LAYER) $fix_changed_nets
