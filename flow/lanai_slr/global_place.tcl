# Top level global placement

# Port buffers
# Every top-level port gets its own buffer, as the sign-off port check needs.
# buffer_ports skips test_mode, which the functional constraints hold by case
# analysis, so that one is buffered by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_L -buffer_name test_mode_buffer

# Cells go only where rows are: the strips, the channel and the SRAM pin channels.
global_placement -timing_driven -density $place_density
