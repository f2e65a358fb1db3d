source [file dirname [info script]]/setup.tcl
load_stage fill drt

# FILLERS
# Every gap in the rows takes a filler of its implant; the taps stay where
# they are. The filler placer leaves the hold-room blockages of the pin
# channels empty, which broke each n-well there from its taps, so they are
# removed first.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# CHECKS
check_placement -verbose -report_file_name $results/reports/fill_legal.rpt
connect_supplies

save_stage fill
