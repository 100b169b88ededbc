#!/bin/sh
# Capacitance of the kit's decap cells between VDD and VSS, from an AC simulation of the kit's
# netlist and typical models at 1.2 V and 25 C.
# usage: scripts/decap_capacitance.sh WORK_DIR
set -e

work=${1:?usage: $0 WORK_DIR}
kit=$PDK_ROOT/ihp-sg13g2
frequency=10e6
mkdir -p "$work"
cp "$kit/libs.tech/ngspice/.spiceinit" "$work/.spiceinit"

for cell in sg13g2_decap_4 sg13g2_decap_8; do
  cat > "$work/$cell.cir" <<DECK
* $cell capacitance at 1.2 V, 25 C, typical models
.lib cornerMOSlv.lib mos_tt
.include $kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
.temp 25
vdd vdd 0 dc 1.2 ac 1
xcell vdd 0 $cell
.control
ac lin 1 $frequency $frequency
let farads = imag(i(vdd)) / (2 * pi * $frequency)
echo "capacitance $cell \$&farads"
.endc
.end
DECK
  (cd "$work" && PDK=ihp-sg13g2 ngspice -b $cell.cir > $cell.log 2>&1) || { tail -n 20 "$work/$cell.log"; exit 1; }
  line=$(grep "^capacitance $cell " "$work/$cell.log") || { tail -n 20 "$work/$cell.log"; exit 1; }
  echo "$line" | awk '{ printf "%s %.2f fF\n", $2, ($3 < 0 ? -$3 : $3) * 1e15 }'
done
