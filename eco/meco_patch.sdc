# The patch's inputs leave flip-flops, and its output has the rest of the sequencer's logic to pass
create_clock -name clk -period 909
set_input_delay 150 -clock clk [all_inputs]
set_output_delay 600 -clock clk [all_outputs]
