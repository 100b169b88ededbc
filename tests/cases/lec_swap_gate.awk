# Copies a netlist with its first two-input NAND changed into a NOR
# usage: awk -f lec_swap_gate.awk NETLIST > FAULTY_NETLIST

!swapped && $1 == "sg13g2_nand2_1" {
  sub(/sg13g2_nand2_1/, "sg13g2_nor2_1")
  swapped = 1
  print "NAND " $2 " changed into a NOR" > "/dev/stderr"
}
{
  print
}

END {
  if (!swapped) {
    print "no two-input NAND found" > "/dev/stderr"
    exit 1
  }
}
