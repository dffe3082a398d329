# Router settings of the top, with the router's own procedures of both levels

source [file join [file dirname [info script]] layout_procs.tcl]

# Repairs leave out the buffers that the router adds against crosstalk. No limit of
# the project asks for them, and at the top they filled the channels.
set_signoff_parts -noise_cures 0
