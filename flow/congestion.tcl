source [file join [file dirname [info script]] setup.tcl]

# Global-route congestion of a placed block, drawn to CONGESTION_IMAGE. The router runs as in
# the placement stage's estimate (clock nets not yet buffered, five rounds of rip-up), so that
# two floorplans compare on equal terms.
load_database $::env(CONGESTION_DATABASE)
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 5

gui::set_heatmap Routing rebuild
save_image -resolution 0.5 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  [file normalize $::env(CONGESTION_IMAGE)]
