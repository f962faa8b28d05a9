# SPEED GRADE AVTP_VDEC_1GHZ
# The settings that differ from release 1.0's, read after flow/settings.tcl. Outline, pins, macros, power grid and
# scan structure are release 1.0's.
set sdc_func constraints/avtp_vdec_1ghz.func.sdc
