# hook: the timing views time the inputs of a gate that carry one signal one
# by one, as the sign-off timer and a top's timer do. The router's timer
# takes them as switching together by default, which gave tmds_ready's hold
# arc in the SS view 16 ps more than the block's own path (an AO32x1 whose
# inputs tmds_ready reaches twice, 15 ps faster together).
proc time_inputs_one_by_one {} {
    set_joint_inputs 0
}
