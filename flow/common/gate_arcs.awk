/timing_type : combinational_fall;/ {
  fall = 1
  print
  next
}

fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {
  fall = 0
  removed++
  next
}

{
  fall = 0
  print
}

END {
  if (gates == 0 || removed != gates) {
    printf "%s: %d of %d clock gates changed\n", FILENAME, removed, gates > "/dev/stderr"
    exit 1
  }
}
