# Wrong on purpose: signals allowed up to M8, which belongs to the chip grid
set signal_top_layer M8
