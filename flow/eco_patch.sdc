# timing of an ECO's patch module while it is mapped onto the spare types. The patch sits
# between base registers, and about 2 ns of the cycle is left to it at ss, so the mapping aims
# at that and takes the fewest levels it can reach
set_max_delay 2.0 -from [all_inputs] -to [all_outputs]
set_input_transition 0.5 [all_inputs]
set_load 0.02 [all_outputs]
