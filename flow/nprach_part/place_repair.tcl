# Setup repair at placement

# Repair setup before legalization
# The stock flow waits for the clock tree, but the long wires from the logic area to the registers at
# the SRAM pins are already known here, and the placement target counts on them being buffered. Buffer
# removal stays off in every repair, because it took the port buffers of two scan inputs.
repair_timing -setup -repair_tns 100 -setup_margin 0.0 -skip_last_gasp -skip_buffer_removal
