# Copies a chain list with two neighbouring flops of one chain swapped
# usage: awk -v chain=N -v position=P -f chain_list_swapped.awk CHAIN_LIST > COPY

$1 == chain && $2 == position && $3 == "flop" {
  held = $0
  next
}

held != "" && $1 == chain && $2 == position + 1 && $3 == "flop" {
  second = $4
  split(held, fields, " ")
  $4 = fields[4]
  print
  fields[4] = second
  print fields[1], fields[2], fields[3], fields[4], fields[5], fields[6]
  held = ""
  swapped = 1
  next
}

{
  print
}

END {
  if (!swapped) {
    print "no flops " position " and " position + 1 " in chain " chain > "/dev/stderr"
    exit 1
  }
}
