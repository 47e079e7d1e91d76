# Cubeb-TRK ECO 1 logic, synthesized on its own

# Core clock, at the block's period
create_clock -name core_clk -period 8.146

# Registers on both sides
# The inputs come from register outputs and the outputs feed register inputs
# across the placed design. The delays stand for the clock-to-output, the
# setup time, the wires and the clock skew, so that the adder of the power sum
# is built for speed.
set_input_delay 3.0 -clock core_clk [all_inputs]
set_output_delay 2.5 -clock core_clk [all_outputs]
