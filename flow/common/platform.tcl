set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# threshold flavours
# The first one gives flops, ties, taps and clock buffers. Synthesis maps logic
# to the first two and leaves SLVT to timing repair, which keeps its share low.
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set synth_vt_names {LVT RVT}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# liberty by corner
array set corner_process {slow SS fast FF}
proc kit_liberty {corner vt_list} {
  global platform_dir corner_process
  set process $corner_process($corner)
  set files {}
  foreach vt $vt_list {
    set lib $platform_dir/lib/NLDM
    lappend files $lib/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend files $lib/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $files
}

# kit cells
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set scan_flop_cell SDFHx1_ASAP7_75t_L

# cells kept out of mapping and repair
# The kit bars the fractional drive strengths to ease congestion. DFFHQx4 has
# no scan twin, and synthesis would otherwise take it for every flop. Nor have
# the falling-edge and asynchronous flops. Synthesis adds no scan flops, clock
# gates or latches of its own.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQNx1_ASAP7*}
set synth_dont_use_cells [concat $dont_use_cells {SDF*_ASAP7* ICG*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}]

# routing layers
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set pin_layer_vertical M5
set supply_pin_layer M6
