# an M5 strap of VSS lost during the grid ECO
foreach swire [[[ord::get_db_block] findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      odb::dbSBox_destroy $box
      return
    }
  }
}
