source flow/open.tcl

# the mode as read on the final database, with every sourced file and variable resolved
write_sdc -no_timestamp $env(SDC_OUT)
