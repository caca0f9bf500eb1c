set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# The FF view of the RVT SIMPLE cells is a later release than the others, and
# its XOR and XNOR arcs are split differently. The warning comes once per arc.
suppress_message STA 1111

define_corners slow fast
foreach corner {slow fast} {
  foreach file [kit_liberty $corner $vt_names] {
    read_liberty -corner $corner $file
  }
}
