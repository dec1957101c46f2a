# SECOND HOLD ROUND
# The first round's detailed routing reroutes some nets beside its new cells,
# which it then times only on this tool's own extraction. The kit's extractor
# has read that layout again, and the same repair runs on it.
set hold_input 8_hold
set hold_output 8_hold2
source [file join [file dirname [info script]] 8_hold.tcl]
