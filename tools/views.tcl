# Inputs of one gate that share a net are timed one at a time, as the sign-off
# timer times them. The router's default times them as switching together,
# which put the engine's views 9 ps off sign-off at AO33 gates on the psum_ready
# setup and rst_n hold paths.
set_joint_inputs 0
