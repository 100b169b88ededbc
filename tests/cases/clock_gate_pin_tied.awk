# Ties one pin of the first clock gate cell of a netlist to a constant
# usage: awk -v pin=SCE -v value="1'b0" -f clock_gate_pin_tied.awk NETLIST > COPY

!done && $1 ~ /^sg13g2_s?lgcp_/ {
  inside = 1
  gate = $2
}

inside && index($0, "." pin "(") {
  tied = sub("\\." pin "\\([^)]*\\)", "." pin "(" value ")")
}

inside && /\);/ {
  inside = 0
  done = 1
}

{
  print
}

END {
  if (!tied) {
    print "no clock gate with a pin " pin " found" > "/dev/stderr"
    exit 1
  }
  print "clock gate " gate ": " pin " tied to " value > "/dev/stderr"
}
