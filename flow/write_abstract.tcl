# Abstract and netlists of the final layout.
# env: STAGE_DB, LEF, NETLIST, POWER_NETLIST

read_db $::env(STAGE_DB)

# Every layer that the block uses is blocked over the whole die, apart from
# the pins, so the top routes over the block on nothing below M7.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# physical cells (taps, fill, decaps) only in the netlist with supplies
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
