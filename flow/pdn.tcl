source [file dirname [info script]]/setup.tcl
load_stage pdn floorplan

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $grid_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_core_ring
}
foreach connect $grid_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers "$lower $upper"
  } else {
    add_pdn_connect -grid core -layers "$lower $upper" -cut_pitch "$cut_pitch $cut_pitch"
  }
}

# MACRO GRIDS
define_pdn_grid -name macros -macro -cells $macro_cells -halo $macro_halo -grid_over_pg_pins
foreach strap $macro_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid macros -layer $layer -width $width -pitch $pitch -offset $offset
}
foreach connect $macro_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid macros -layers "$lower $upper"
  } else {
    add_pdn_connect -grid macros -layers "$lower $upper" -cut_pitch "$cut_pitch $cut_pitch"
  }
}

pdngen

# Rails and straps that end on the die edge become pins too; the partition
# keeps its supply pins on the pin layer alone.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $grid_pin_layer} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/reports/grid_$net.rpt
}
connect_supplies

save_stage pdn
