# Utilization case: the die grows by one row height on each side while the cells stay.
# The outline check must fail.

set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 3780}] [expr {[$die yMax] + 3780}]]
