# MODE
# MBIST runs on the functional clocks and pins. The wrapper muxes are timed
# with both selects live in the functional constraints, which therefore cover
# the controller's paths into the macros as well.
source [file join [file dirname [info script]] func.sdc]
