# usage: VIEWS_MODE=func|shift VIEWS_ODB=... VIEWS_SPEF=... VIEWS_SOURCE_SDC=... VIEWS_SDC=...
#        in the flow's run target (make views), which gives the kit's Liberty lists
# The block's constraints of one mode as plain SDC, with no project procs
# or environment variables. The three corners are loaded together, so that
# each port budget counts from one register near the mean clock arrival at
# every corner.

define_corners SS TT FF
foreach corner {SS TT FF} kit_corner {WC TC BC} {
  foreach file [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(VIEWS_ODB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SOURCE_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC)
