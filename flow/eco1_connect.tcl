# SUPPLY CONNECTIONS
# A session read from DEF has none of the floorplan's rules, so new cells and fill would
# stay off the supplies.
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $power_net -inst_pattern {.*u_macro} -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern {.*u_macro} -pin_pattern {^vssd1$}
global_connect
