# Timing views are written with every arc timed on its own, as the sign-off's sta times it.
# laypnr by default times the inputs of a gate that carry one signal as switching together
# and takes up to 15 ps off an early arc (back_end.rst, Inputs that switch together).
set_joint_inputs 0
