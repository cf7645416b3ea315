# CLOCKS
# Scan shift is the same at every grade
source [file join [file dirname [info script]] ova_rx_shift.sdc]
