source $platform_dir/setRC.tcl

# clock wires
# The kit estimates clock nets at 51 ohm/um, but the tree is routed on M5 at
# about 19, and the stock figure overstates insertion delay by half.
set_wire_rc -clock -layer M5
