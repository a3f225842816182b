# Timer settings of the router's timing sessions that must match sign-off

# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1). In the flat block it takes registers that
# the top ties to one constant as one signal, and the gates after them then
# switch sooner than in the tile's view, which is written from the tile
# alone. The sign-off's timer times each input on its own.
set_joint_inputs 0
