source $::env(PHRAE_DDM_FLOW)/read.tcl
read_db $::env(EXTRACT_ODB)
set ::env(RCX_RULES) $platform/rcx_patterns.rules
set ::env(BAND_RCX_SCALES) {slow 1.12 typ 1 fast 0.88}
set ::env(CORNERS) {}
set spef_stem $::env(EXTRACT_SPEF_STEM)
source $::env(PHRAE_DDM_FLOW)/../ddm_band/extract.tcl
