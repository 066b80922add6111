# Repair settings of the place-and-route tool at the top

# Leave out the repair's cures against switching neighbours. They sharpen every
# edge into the tiles and over them and cut long wires, which no limit of the
# specification or of sign-off asks for: at release 1.1 they took about 11,000
# buffers and 24 mW, while the slew and load limits of the libraries and of the
# tile's views stay checked by repair and by sign-off.
set_signoff_parts -noise_cures 0
