# the buffer on scan_in[5] in a copy of the tile netlist turned into an XOR
# with 1'bx, so that an unknown enters chain 5 while its marker and pattern
# still pass, and only the unknown at scan_out can fail the chain
/^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ [^ ]+ \(\.A\(scan_in\[5\]\),$/ {
  sub(/[A-Za-z0-9]+_ASAP7/, "XOR2xp5_ASAP7")
  sub(/\.A\(scan_in\[5\]\),/, ".A(scan_in[5]), .B(1'bx),")
  changed++
}

{
  print
}

END {
  if (changed != 1) {
    print "scan_unknown_input: " changed + 0 " cells on scan_in[5], expected one buffer" > "/dev/stderr"
    exit 1
  }
}
