# Swaps every RVT and LVT buffer and inverter and every two-input gate to its SLVT twin.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|NAND2|NOR2|AND2|OR2|AO|OA|XOR|XNOR)} $name]} continue
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base flavour]} {
    set twin [$db findMaster ${base}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
