# Copies the netlist with the scan input of one chain's middle flop tied low
# usage: awk -v chain=N -f break_chain.awk CHAIN_LIST NETLIST > BROKEN_NETLIST

# chain list
FNR == NR {
  if ($1 == "chain" && $2 == chain) {
    middle = int($8 / 2)
  } else if ($1 == chain && $2 == middle && $3 == "flop") {
    instance = $4
    gsub(/\\/, "", instance)
  }
  next
}

# netlist
!inside && (index($0, " \\" instance " ") || index($0, " " instance " (")) {
  inside = 1
}
inside && /\.SCD\(/ {
  broken += sub(/\.SCD\([^)]*\)/, ".SCD(1'b0)")
}
inside && /\);/ {
  inside = 0
}
{
  print
}

END {
  if (broken != 1) {
    print "no scan input found on " instance > "/dev/stderr"
    exit 1
  }
  print "chain " chain " broken at flop " middle ": " instance > "/dev/stderr"
}
