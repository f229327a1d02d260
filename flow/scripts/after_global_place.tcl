source [file join [file dirname [info script]] scan_stitch.tcl]

# SUPPLY CONNECTIONS
# The port buffers of global placement join no supply until the rules run again.
global_connect
