# Timer settings for sessions that must read as the sign-off's timer

# laypnr times the inputs of a gate that carry one signal as switching together, and the
# sign-off's timer takes them one by one. On run r05 that put up to 2 ps on a gate and
# 4.3 ps on the worst setup path at ss, so sessions compared with the sign-off turn it off.
set_joint_inputs 0
