# Bad input for the floorplan check: a copy of a placed level with every other cell in its SLVT
# flavour, 4,000 large buffers stacked on its first row, and a die one row taller than its outline.
source flow/platform.tcl
source flow/$::env(DESIGN).cfg.tcl
read_db $build/$design/4_place.odb
foreach lef [cell_lefs SLVT] { read_lef $lef }
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[incr index] % 2} continue
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
# The buffers stand on the first row, over the cells there
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] x y
for {set i 0} {$i < 4000} {incr i} {
    set inst [odb::dbInst_create $block $buffer bad_input_buffer_$i]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [ord::microns_to_dbu $row_height]}]]
puts "bad floorplan: $swapped cells swapped to SLVT, 4000 buffers added, die one row taller"
write_db $::env(BAD_DB)
