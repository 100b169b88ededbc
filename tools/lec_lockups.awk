# Copies a layout netlist without its scan lockup latches, with the pins that they drove tied low
# usage: awk -f lec_lockups.awk NETLIST NETLIST > COPY

function pin_net(text) {
  text = substr(text, index(text, "(") + 1)
  sub(/\)$/, "", text)
  gsub(/^ +| +$/, "", text)
  return text
}

# first pass: the latch outputs
FNR == NR {
  if ($1 == "sg13g2_dllrq_1") {
    inside = 1
  }
  if (inside && match($0, /\.Q\([^()]*\)/)) {
    latched[pin_net(substr($0, RSTART, RLENGTH))] = 1
  }
  if (/\);/) {
    inside = 0
  }
  next
}

# second pass: the copy
$1 == "sg13g2_dllrq_1" {
  skipping = 1
  latches++
}
skipping {
  if (/\);/) {
    skipping = 0
  }
  next
}
{
  line = $0
  copy = ""
  while (match(line, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
    connection = substr(line, RSTART, RLENGTH)
    if (pin_net(connection) in latched) {
      connection = substr(connection, 1, index(connection, "(")) "1'b0)"
      tied++
    }
    copy = copy substr(line, 1, RSTART - 1) connection
    line = substr(line, RSTART + RLENGTH)
  }
  print copy line
}

END {
  print latches + 0 " lockup latches taken off, " tied + 0 " pins tied low" > "/dev/stderr"
}
