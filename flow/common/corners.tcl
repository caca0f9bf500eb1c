set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# The FF view of the RVT SIMPLE cells is a later release than the others, and
# its XOR and XNOR arcs are split differently. The warning comes once per arc.
suppress_message STA 1111

# clock gates
# Sequential cells are read from copies that make writes under build/flow/liberty,
# in which the ICG's falling clock arc has lost its condition ENA + !ENA * SE.
# Where ENA or SE is held at 1, as SE is in shift mode, OpenSTA finds that
# condition true and then disables the unconditional arc that carries the rising
# edge, which leaves every register behind the gate unclocked.
set gate_liberty_dir build/flow/liberty

define_corners slow fast
foreach corner {slow fast} {
  foreach file [kit_liberty $corner $vt_names] {
    if {[string match *_SEQ_* [file tail $file]]} {
      set file $gate_liberty_dir/[file tail $file]
    }
    read_liberty -corner $corner $file
  }
}
