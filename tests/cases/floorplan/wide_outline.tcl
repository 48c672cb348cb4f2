# expect: outline
# The die widened by a tenth, which breaks the 1.2:1 outline
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round([$die dx] * 1.1)}] [$die yMax]]
