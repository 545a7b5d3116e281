# Port budget check input: cre_bank budgets of 100 ps at the inputs and outputs and 300 ps of input minimum, which no placement meets
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 100 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 300 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 100 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
