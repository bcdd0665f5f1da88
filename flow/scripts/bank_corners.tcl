# slow and fast corners
# Setup is repaired at SS and hold at SS and FF. The memory macros have a
# typical view only, which serves both corners.
define_corners ss ff
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner ff $lib
}
