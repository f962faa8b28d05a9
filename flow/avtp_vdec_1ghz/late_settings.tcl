# SPEED GRADE AVTP_VDEC_1GHZ: clock tree and repair settings that differ from release 1.0's, read after
# flow/late_settings.tcl.
set skew_schedule flow/avtp_vdec_1ghz/skew_schedule.tcl
