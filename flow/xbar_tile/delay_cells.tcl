# Delay cells for hold

# Free the kit's delay cells, which the platform's bar on its smallest cells
# also takes out, so that hold repair pads a short path with one delay cell
# instead of a chain of buffers
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
