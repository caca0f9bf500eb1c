set liberty_args {}
foreach file [kit_liberty slow $synth_vt_names] {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $synth_dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# flops
# Each flop takes the name of the register it drives, with a _reg suffix, so
# that crossing entries and equivalence find it by its RTL name.
yosys rename -wire -suffix _reg {t:$_*DFF*}
set flop_liberty [lindex [kit_liberty slow [lindex $vt_names 0]] end]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# logic
# Adders go through ABC with the rest of the logic. The kit's FAx1 and HAxp5
# adder map is not used, since its carry chains are slow. The load is that of
# four BUFx2 inputs, as the kit sets it.
set constraint_file $out/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [lindex $min_buffer 0]"
puts $channel "set_load 3.898"
close $channel
abc {*}$liberty_args {*}$dont_use_args -D $clock_period -constr $constraint_file
opt_clean
autoname

# flat netlist
# Flattening after mapping gives every cell its instance path as a prefix,
# which the floorplan queries. No opt pass runs after it, so equal registers
# of different units are never merged.
flatten -noscopeinfo
opt_clean -purge
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
opt_clean -purge
autoname
check
select -assert-none {t:$*}

select -write $out/1_synth.kit_cells a:kit_cell
tee -o $out/reports/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
