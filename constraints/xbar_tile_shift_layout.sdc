# Switch tile, layout flow in scan shift

source [file join [file dirname [file normalize [info script]]] xbar_tile_shift.sdc]

# Leave scan_en free while the layout is repaired. Held at 1 it closes the
# timer's rising edge through every clock gate, and the gated registers, whose
# shift paths need hold repair too, would go untimed.
unset_case_analysis [get_ports scan_en]
