# Swaps buffers, inverters, two-input gates and AND-OR gates to their SLVT twins, except cells marked dont_touch.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|NAND2|NOR2|AND2|OR2|AO|OA|XOR|XNOR)} $name]} continue
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base flavour]} {
    set twin [$db findMaster ${base}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
