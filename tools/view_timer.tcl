# Timer setting of the partition's view writer, sourced after setup_timing.
# laypnr takes the inputs of a gate that carry one signal as switching
# together unless told otherwise, and OpenSTA, which reads the views back
# at the top, takes one input at a time.
set_joint_inputs 0
