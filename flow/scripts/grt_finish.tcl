# After global route: take out the hold buffers that its wires no longer
# need, then repair antennas on the wires that are left
source [file join [file dirname [info script]] hold_recover.tcl]
source [file join [file dirname [info script]] grt_antennas.tcl]
