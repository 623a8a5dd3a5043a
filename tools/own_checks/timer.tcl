# The sign-off's timer takes a gate's inputs one at a time. laypnr by default
# counts inputs that carry one signal as switching together, which cost the
# partition's BIST paths up to 19 ps a gate.
set_joint_inputs 0
