set_joint_inputs 0
source $::env(PLAIN_TIMING_SCRIPT)
