# Turns the first buffer that drives a scan data pin into an inverter
# usage: awk -f chain_buffer_inverted.awk NETLIST NETLIST > COPY

FNR == NR {
  if (match($0, /\.SCD\([^()]*\)/)) {
    net = substr($0, RSTART + 5, RLENGTH - 6)
    gsub(/^ +| +$/, "", net)
    scan[net] = 1
  }
  next
}

!done && $1 ~ /^sg13g2_buf_/ {
  held = $0
  buffer = 1
  next
}

buffer {
  held = held "\n" $0
  if (/\);/) {
    buffer = 0
    if (match(held, /\.X\([^()]*\)/)) {
      net = substr(held, RSTART + 3, RLENGTH - 4)
      gsub(/^ +| +$/, "", net)
      if (net in scan) {
        sub(/sg13g2_buf_[0-9]+/, "sg13g2_inv_1", held)
        sub(/\.X\(/, ".Y(", held)
        done = 1
      }
    }
    print held
  }
  next
}

{ print }
