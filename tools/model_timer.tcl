# Timer settings of the sessions that write the derivative's Liberty models
# laypnr's timer takes the inputs of a gate that carry one signal (a byte strobe and its
# complement on one sg13g2_a22oi_1) as switching together, and shortens the early delay
# through the gate by up to 35 ps at the slow corner. The cells' Liberty has no data for it and
# the sign-off timer does not do it, so the models are written with each input timed alone.
set_joint_inputs 0
