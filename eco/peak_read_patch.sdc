# Read multiplexer patch, timed against a short virtual clock so that synthesis maps it for delay
create_clock -name patch -period 300
set_input_delay 0 -clock patch [all_inputs]
set_output_delay 0 -clock patch [all_outputs]
