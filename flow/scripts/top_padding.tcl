# Placement padding of the history's row-pointer logic
# The history's row pointers and leaving rows (about 460 cells) decode into many short, pin-dense nets.
# Placed abutting, two spots of them in the north band left M2 shorts that 43 router passes did not
# clear (run top-route-24), so every detailed placement of the top keeps two sites free on each side.
set_placement_padding -instances [get_cells u_estimator.u_history.*] -left 2 -right 2
