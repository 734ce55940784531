# laypnr times the inputs of a gate that carry one signal as switching
# together, which OpenSTA does not. set_joint_inputs 0 times them one by one,
# so that the timing model of each corner agrees with flat timing of the
# block by sign-off's timer: with the default, egr_pkt_ready, which reaches
# AO32x1 gates on A2 and A3, had 11.7 ps more hold in the SS model (7.6 at
# TT, 4.7 at FF).
set_joint_inputs 0
