set_thread_count $::env(THREADS)
set design $::env(DESIGN)
read_db $::env(LEVEL_DIR)/6_final.odb
set block [ord::get_db_block]

# NETLISTS
# Masters without a signal pin (taps, fillers, decaps) are left out of the
# logic netlist and kept in the one with supplies.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VERILOG_DIR)/$design.v
write_verilog -include_pwr_gnd $::env(VERILOG_DIR)/$design.pg.v

if {$::env(LEF_OUT) eq ""} {
  exit
}

# ABSTRACT
# Nothing here is written back to the database. The clock ports are marked as
# clocks, and the supply pins, which the grid stage draws on M9 alone, get the
# M8 straps too, so that the abstract offers both layers of the mesh.
foreach port $::env(CLOCK_PORTS) {
  [$block findBTerm $port] setSigType CLOCK
}
foreach net_name {VDD VSS} {
  set pin [odb::dbBPin_create [$block findBTerm $net_name]]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
  }
  $pin setPlacementStatus FIRM
}
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
