# Setup repair at placement

# Repair setup before legalization
# The stock flow waits for the clock tree, but the long wires from the logic area to the registers at
# the SRAM pins are already known here, and the placement target counts on them being buffered. Buffer
# removal stays off in every repair, because it took the port buffers of two scan inputs.
# The stage margin is +0.10 ns, the loss from placement to the clock tree in run part-route-4 (0.09 ns,
# doc/floorplan.rst, stage margins).
repair_timing -setup -repair_tns 100 -setup_margin 0.10 -skip_last_gasp -skip_buffer_removal
