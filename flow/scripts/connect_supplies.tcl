# Placement and repair add buffers after the grid was built. Tie their supply pins by the
# grid's own connection rules, which the database keeps.
global_connect
